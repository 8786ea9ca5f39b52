Dabke-TCU specification
=======================

Dabke-TCU is a 2:4-sparse FP8 tensor unit with per-block scaling for a 1.0 GHz core clock in ASAP7
(SS corner, 0.63 V, 100 C).
It computes C = A x W for one 32-column slab of W per run.
Eight copies of the logic-only tile ``tcu_tile`` sit under the top level ``dabke_tcu``, which holds
twelve SRAM macros and the shared logic.
Each tile has four lanes (``LANES`` = 4), each lane computes one output column, and each lane does
32 dense-equivalent multiply-accumulates per cycle, so the unit peaks at 1,024 MACs per cycle.

Ports, registers and the outcome of colliding requests are given in :doc:`interface`.

Number formats
--------------

Activations and weights are FP8 E4M3 as defined by the OCP 8-bit floating point specification
(section on the E4M3 encoding): one sign bit, a 4-bit exponent with bias 7 and a 3-bit mantissa.
E4M3 has no infinity.
The codes ``S.1111.111`` are NaN, and the largest finite magnitude is 448.
An exponent field of zero encodes a subnormal with value ``0.mmm x 2^-6``.

Block scales are E8M0 as defined by the OCP Microscaling Formats specification (section on the E8M0
scale).
A scale byte ``e`` has the value ``2^(e - 127)``, and ``0xFF`` is NaN.

Results are IEEE 754 binary32 (FP32).

Dataflow and schedule
---------------------

A run multiplies M = 8 x ROW_GROUPS rows of A by one slab of W, with K = 32 x K_BLOCKS and N = 32.
K_BLOCKS is 1 to 32 and ROW_GROUPS is 1 to 256.
The host pads M to a multiple of 8.
Column n is computed by lane n mod 4 of tile n / 4.

Activation blocks
~~~~~~~~~~~~~~~~~

An activation block is 32 E4M3 values of one row of A (value i in bits ``[8i+7:8i]``) with one E8M0
scale.
The blocks of one row group are loaded into an activation bank at address ``kb x 8 + m`` for K-block
kb and row m, so a group is ``8 x K_BLOCKS`` blocks in K-block-major order.

Weight blocks
~~~~~~~~~~~~~

The weights of one K-block and one column form a compressed 2:4 block of 168 bits:

=============  ===========================================================
bits           content
=============  ===========================================================
``[127:0]``    16 nonzero weights, weight i in ``[8i+7:8i]`` (E4M3)
``[159:128]``  position metadata, 4 bits per group of four K positions
``[167:160]``  weight block scale (E8M0)
=============  ===========================================================

K positions ``4g`` to ``4g+3`` form group g (g = 0 to 7).
Weight ``2g`` multiplies the activation at position ``4g + meta[4g+1:4g]`` and weight ``2g+1`` the
activation at position ``4g + meta[4g+3:4g+2]``.
The two indices of a group may be equal, in which case both products use the same activation.

A tile's four lane blocks of one K-block form a 672-bit tile block, lane l in bits
``[168l+167:168l]``, which is sent as seven 96-bit beats, beat j carrying bits ``[96j+95:96j]``.
The six weight buffers read together give a 768-bit row, of which tile t takes bits ``[96t+95:96t]``.
Row ``kb x 7 + j`` of the buffers holds beat j of K-block kb for all eight tiles.
The weight image of a slab is the ``7 x K_BLOCKS`` rows in ascending order, each sent as three 256-bit
stream beats, beat b of a row carrying row bits ``[256b+255:256b]``.
Image beat ``3 x row + b`` is therefore written into buffers 2b and 2b+1 at that row, and an image is
``21 x K_BLOCKS`` beats.

Lane computation
~~~~~~~~~~~~~~~~

For one row m and K-block kb a lane computes the block product

.. math::

   p = 2^{s_a - 127} \cdot 2^{s_w - 127} \cdot \sum_{i=0}^{15} a_{sel(i)} w_i

where ``s_a`` and ``s_w`` are the two scales, ``w_i`` the weights and ``a_sel(i)`` the activations
selected by the metadata.

The sum is exact.
An E4M3 value with exponent field ``e`` and mantissa ``m`` has the integer significand
``q = 8 + m`` if ``e > 0`` and ``q = m`` if ``e = 0``, and the effective exponent ``f = max(e, 1)``,
so its magnitude is ``q x 2^(f - 10)``.
A product then has the 8-bit significand ``qa x qw`` and the shift ``fa + fw - 2`` (0 to 28).
Each product is placed in a 37-bit two's complement term as ``+/-(qa x qw) << shift``, so the least
significant bit weighs ``2^-18``, and the sixteen terms add to an exact 41-bit two's complement sum S.

The block product is ``S x 2^(s_a + s_w - 272)``, rounded once to FP32:

1. If any selected activation, any weight or either scale is NaN, the result is the quiet NaN
   ``0x7FC00000``.
   Activations that the metadata does not select are ignored, NaN or not.
   A selected NaN activation gives NaN even when its weight is zero.
2. If S is zero, the result is +0.
3. Otherwise the magnitude of S is rounded to 24 significant bits, round to nearest, ties to even,
   with an unbounded exponent.
   If the rounded value is at least ``2^128`` the result is infinity with the sign of S.
   If it is below ``2^-126`` the result is +0 (flush to zero).
   Otherwise it is the FP32 value with the sign of S.

Accumulation
~~~~~~~~~~~~

Each lane keeps eight FP32 accumulators, one per row of the group.
At the first K-block of a group the block product is written into accumulator m.
At every later K-block the block product is added to accumulator m in FP32, with the rules below,
and at the last K-block the sum is also copied to the output holding register of row m.

* The sum is rounded to nearest, ties to even.
* A rounded result below ``2^-126`` in magnitude is +0, and an exact zero sum is +0.
  Inputs are never subnormal, because the block product and the accumulator never hold one.
  A subnormal or -0 input would be taken as zero.
* A result that rounds to ``2^128`` or more is infinity with its sign.
* NaN plus anything, and infinity plus infinity of the other sign, give ``0x7FC00000``.
  Infinity plus a finite value gives that infinity.

Because no rule produces -0, a result of zero is always ``0x00000000``.
The bit-exact reference is ``model/tcu_model.py``.

Broadcast order and weight reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs a group as ``K_BLOCKS`` K-block slots.
A slot is eight consecutive cycles in which rows 0 to 7 of K-block kb are read from the activation
bank, and in its first seven cycles row ``((kb + 1) mod K_BLOCKS) x 7 + j`` of the weight buffers is
read with row j.
The last slot of a run reads no weights.
Before the first slot of a run the sequencer reads the seven rows of K-block 0 (the preload).
Slots are never split, and stalls fall only between slots.

The activation and weight paths from SRAM read to the tile input register (T0) are both four cycles,
so beat j of K-block kb+1 reaches T0 in the same cycle as row j of kb.
Each lane has an active and a shadow weight block.
A tile counts weight beats modulo 7 and writes beat j into bits ``[96j+95:96j]`` of its shadow
blocks.
On the edge on which row 0 of a K-block leaves T0, the shadow moves to the active register and beat 0
of the next K-block is written into the emptied shadow.
Beat 6 is written two edges before the next swap, so the shadow is complete and unwritten on every
swap edge.

The weights that later stages use are registered at L1 beside the selected activations, and both
scales travel with the row to L7, so rows of the old block still in the pipeline keep their own
weights after a swap.
A row's accumulator is used again eight broadcasts later, and the FP32 add takes five stages from
the accumulator read to its write, so no bypass is needed.

Activation banks
~~~~~~~~~~~~~~~~

There are two activation banks.
The activation loader fills them in turn, starting with bank 0 after reset, BIST or a ``CONFIG``
write, and the sequencer reads them in the same order, so they form a two-entry queue of groups.
A bank is full from the last beat of its group until the sequencer issues its last read, and the
loader may write into it again from the cycle after that read.
The loader raises ``s_act_axis_tready`` one cycle ahead of the release, so a group boundary costs
about three cycles.

Runs
~~~~

A ``START`` command arms the sequencer with the ``CONFIG`` register's shape and tile mask.
It reads the preload once the weight image is complete and starts the first slot once the next bank
is full.
The run ends when the last result beat of its last group leaves ``m_res_axis``.
The end of a run empties the weight image, so each run needs an image of its own.
``s_wgt_axis_tready`` is low from the last beat of a complete image to the end of the run that uses
it, so a second image can never overwrite the first, and the buffers are never written while they
are read.

Results
~~~~~~~

Every run returns four 256-bit beats per row, rows in order within a group and groups in order.
Beat j of row m carries ``C[m][8j+i]`` in bits ``[32i+31:32i]`` (columns of tile 2j in bits
``[127:0]`` and of tile 2j+1 in bits ``[255:128]``).
TLAST marks beat 3 of row 7 of each group.
Columns of a disabled tile read as zero.

Throughput
~~~~~~~~~~

The workload is M = 256, K = 1,024, N = 32 with all tiles enabled.
Its window runs from the first weight beat to the last result beat, with the first activation bank
streamed beside the weight image and the other 31 banks at one beat per cycle during the run.
The window holds 672 cycles of image load, 8 cycles of preload, 8,192 broadcast cycles, about 3 cycles
at each of 31 group boundaries and about 40 cycles of final drain, about 9,010 cycles in all, which
gives about 931 MACs per cycle against the required 921.6.
The testbench prints the measured value as ``FIGURE macs_per_cycle``.

Lanes per tile
~~~~~~~~~~~~~~

The lane count sets the tile's size, and three or four lanes were open until trial synthesis.
Both counts were synthesized from the RTL of commit dc0412d by the tile's own synthesis step, each
from a copy of ``rtl/tcu_tile.sv`` with the default of ``LANES`` set to N (3 or 4)::

   make -j1 -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=build/sizing/lanesN \
     NUM_CORES=1 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
     TILE_RTL='rtl/tcu_clock_gate.sv rtl/tcu_compress_4to2.sv rtl/tcu_leading_zeros.sv rtl/tcu_fp32_add.sv
     rtl/tcu_lane.sv build/sizing/lanesN/rtl/tcu_tile.sv' synth

The figures are Yosys's cell count and area for ``tcu_tile`` before scan, clock tree and repair.

======  ===================  ==========  =========
LANES   peak MACs per cycle  tile cells  tile area
======  ===================  ==========  =========
3       768                  42,865      5,847 um2
4       1,024                56,930      7,746 um2
======  ===================  ==========  =========

Three lanes give 8 x 3 x 32 = 768 MACs per cycle even with no cycle lost to reloads or drain, which
is below the 921.6 of the throughput target, so the tile has four lanes.
At three lanes the seventh weight beat and most of the sixth have no load and are removed in
synthesis.

Lane pipeline
-------------

=========  ==================================================================================
stage      work
=========  ==================================================================================
T0         tile input registers (activation bus and its controls, weight beat, swap flag)
L1         2:4 select of 16 activations by metadata, E4M3 decode, NaN flags, scale sum
L2         16 significand products (4 x 4 bits), product shifts, count of negative products
L3         shift into 37-bit terms, first two carry-save layers
L4         last carry-save layer, sign correction, low 16 bits of the final add
L5         high 25 bits of the final add, magnitude
L6         leading-zero count and normalize
L7         exponent, round to FP32, range checks
A1         magnitude compare, exponent difference
A2         operand order and alignment
A3         add or subtract
A4         normalize and round
A5         range checks, accumulator and holding register write
O          output holding register of row m, written at the last K-block
=========  ==================================================================================

Negative products enter the sum inverted, and the count of negative products is added back at L4.
The two scales travel with the row as one 10-bit exponent sum.
A row takes 13 edges from T0 to its holding register.

Each stage's registers are clock gated by its valid bit.
Row m's result leaves the tile as one 128-bit beat (lane l in bits ``[32l+31:32l]``) on
``res_valid`` and ``res_ready``.
The output holding register of a row is free again once its beat is sent.
Writing a row whose beat is still unsent raises ``res_overwrite`` for one cycle, and the top records
it in ``ERROR``.

Result port
~~~~~~~~~~~

The collector keeps a capture buffer of four entries for each tile at the west end of the spine,
beside the result stream.
Each cycle in which the collector raises ``res_ready`` is a grant of one entry, and the tile may send
one beat in each cycle in which its input register of ``res_ready`` is high.
A grant and the beat sent on it pass through the registers below, so a grant issued on edge e becomes
a write into the buffer on edge e + L, where L is the length of the loop.
Tiles 4 to 7 sit more than one cycle of spine wire from the buffers, so their grants and beats pass
one more spine register each way.

==================================================  ============  ============
register                                            tiles 0 to 3  tiles 4 to 7
==================================================  ============  ============
grant register in the collector                     1             1
spine register toward the tile                      0             1
spine register beside the tile (``res_ready``)      1             1
tile input register of ``res_ready``                1             1
tile output register (``res_valid``, ``res_data``)  1             1
spine register beside the tile                      1             1
spine register toward the buffer                    0             1
loop length L                                       5             7
==================================================  ============  ============

Every grant of the last L cycles therefore holds an entry, whether or not the tile uses it.
The collector issues a grant on the next edge only if the entries written plus the grants of the last
L cycles, less one when a row is read out on that edge, are fewer than four.
A grant that the tile leaves unused expires after L cycles.
A write into a full buffer that is not read out on the same edge fails an assertion.

The result stream takes one row from every buffer in four cycles.
After a row is read out the buffer still holds three rows, which last 12 cycles, while the grant
issued on that edge returns its beat L cycles later.
A buffer of D entries never runs dry under a tile with rows to send as long as L is at most
4 x (D - 1), which four entries meet with five cycles to spare at L = 7, and two entries do not.

The sequencer holds a drain credit, so the last slot of group g+1 starts only after the collector has
captured all eight beats of group g from every enabled tile.
Capturing the last four of them waits for four rows of group g to leave ``m_res_axis``.

Result beats leave the collector through two result slots, which are written and read in turn.
A beat is taken into the slot that the write pointer selects when that slot's full flag is clear.
The read pointer selects the slot that drives ``m_res_axis_tdata`` and ``m_res_axis_tlast``, and
``m_res_axis_tvalid`` is that slot's full flag.
A transfer on ``m_res_axis`` clears the flag and moves the read pointer to the other slot.
Because the full flags are registered, a slot emptied by a transfer is written again one cycle later
at the earliest.
The two slots still pass one beat in every cycle in which ``m_res_axis_tready`` is high.

========================  ====  =====  ================================================================
register                  bits  reset  written
========================  ====  =====  ================================================================
write pointer             1     0      toggles on every beat taken
read pointer              1     0      toggles on every transfer
full flag of each slot    1     0      set by a beat taken into the slot, cleared by a transfer from it
data of each slot         256   none   by a beat taken into the slot
last bit of each slot     1     0      by a beat taken into the slot
========================  ====  =====  ================================================================

Each slot's data and last bit sit behind a clock gate of their own, which opens only for a beat taken
into that slot.
``m_res_axis_tready`` reaches only the read pointer, the two full flags and the register of the
group-sent event.

Top units
---------

====================  ==============================================================================
unit                  function
====================  ==============================================================================
``tcu_regs``          register port front end in ``reg_clk``, request/acknowledge crossing, registers
``tcu_act_loader``    ``s_act_axis`` into the next activation bank, bank-full flags, length check
``tcu_wgt_loader``    ``s_wgt_axis`` into the weight buffers, two macros a beat, image length check
``tcu_act_bank``      two ``tcu_sram_256x128`` and one ``tcu_sram_256x32``, read register (two copies)
``tcu_wgt_buffer``    six ``tcu_sram_256x128``, read register
``tcu_sequencer``     run control, bank order, slots, preload, weight reads, drain credit
``tcu_broadcast``     root and column registers for activations, two registers per tile for weights
``tcu_collector``     capture buffers, result beats, ``m_res_axis``, drain credit
``tcu_bist``          March C- on all twelve SRAMs in parallel
====================  ==============================================================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the wrappers
``tcu_sram_256x128`` (``fakeram_256x128``), ``tcu_sram_256x32`` (``fakeram7_256x32``),
``tcu_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``), ``tcu_sync`` and
``tcu_reset_sync``.
A macro's chip enable is asserted only in a cycle in which it is written or its read data is used.
A read register loads only in the cycle after a read, because the macro's output is undefined after a
cycle without one.

The activation bank's entry is 256 data bits in the two 256x128 macros (bits ``[127:0]`` in the first)
and the scale in bits ``[7:0]`` of the 256x32 macro, whose bits ``[31:8]`` are written as zero.
A weight stream beat b of a row is written into buffers 2b and 2b+1 at that row, so each beat is
written on its own and no row is staged.
Both banks and weight buffers 3 to 5 sit more than one cycle of spine wire from the loaders, so their
stream writes pass one more register and land a cycle later.
The first read of a full bank or a complete image still reaches its macro at least one cycle after the
last write.

BIST
----

``BIST_START`` runs March C- on all twelve macros in parallel, once with the solid background (all
zeros, complement all ones) and once with the checkerboard background (``0x55...55``, complement
``0xAA...AA``):

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

where 0 is the background and 1 its complement.
Each operation takes one cycle, so a pass is ``10 x 256`` cycles.
An operation passes through the macro's input register, like a functional access, so it reaches the
macro a cycle after BIST issues it.
A read at the macro in cycle c is in the read register at the end of c+1 and is compared in c+2, and
a mismatch sets the macro's bit in ``BIST_FAIL``.
BIST issues the compare enable and the expected pattern in c+1.
Every weight buffer and activation bank registers its own copy of them beside its macros, so the spine
wires from BIST end on flops and no compare is fed across the spine.
``BIST_DONE`` is set 5,125 ``clk`` edges after the edge that performs ``BIST_START``, and
``BIST_PASS`` with it if no bit of ``BIST_FAIL`` is set.
They are one edge for the start, 5,120 for the operations of both passes, and four for the last
read, its compare and the status.
``s_act_axis_tready`` and ``s_wgt_axis_tready`` are low on 5,125 consecutive edges, from the second
edge after the one that performs ``BIST_START`` to the edge after ``BIST_DONE`` is set.
BIST leaves every macro at zero, and the weight image and both banks empty.

Clocks
------

=============  ========  ========  ==============================================
clock          period    mode      domain
=============  ========  ========  ==============================================
``clk``        1.0 ns    func      everything but the register port front end
``reg_clk``    5.0 ns    func      register port front end, asynchronous to clk
both           10.0 ns   shift     scan shift
=============  ========  ========  ==============================================

Clock gating
~~~~~~~~~~~~

Root clock gates sit in the top: one per tile (tile enabled in the running shape, or run idle for
none), one per activation bank, one for the weight path, one per loader, one for the collector and one
for BIST.
Each capture buffer repeats the collector's gate for its own pointers and counters.
The other gates of the top each clock one group of registers inside a unit, such as a read register,
a column repeater or a capture buffer entry.
Every gate of the top takes its domain's clock (``clk`` or ``reg_clk``) directly, so no register or
SRAM of the top sits behind more than one gate.
A gate inside a unit has the enable of the unit's root gate ANDed into its own, unless its own enable
already implies it, so its registers see exactly the edges that the two gates in series would pass.
``tcu_wgt_buffer`` and ``tcu_broadcast`` therefore receive ``clk`` for their gates and the weight
path's gated clock (``weight_clk``) for their other registers and the six weight macros.
The lanes gate each pipeline stage by its valid bit, and synthesis gates every other register that
has a load enable.
The collector's result slots are gated by the beats written into them, because ``m_res_axis_tready``
arrives too late for a gate's enable.
Every gate's enable is ORed with its domain's reset, so gated registers receive their synchronous
reset.
A tile's root gate takes the reset from the tile's two spine registers instead, so that it opens on
the edge on which the tile's input register takes the reset and never earlier.
A disabled tile opened any earlier would run from its frozen state and take its column's rows before
its reset acts.
Two gates clock registers without a reset, and their enables leave the reset out: the request fields
of the register port front end, and the core's read data register, which must hold an acknowledged
read through a core reset.
In ``shift`` mode ``scan_en`` opens every gate.

Clock arrival
~~~~~~~~~~~~~

Clock arrival is budgeted as one window for every flop of the unit, at most 600 ps after the clock
port at SS and at most 100 ps wide.
The window is set by the tiles, whose clock pins lie farthest from the port.
The top's branch for the tiles brings ``clk`` to their pins at about 380 ps at SS, and the tile's own
tree adds 146.8 to 196.4 ps (the routed tile's slow view), so the tiles' flops arrive at about 527
to 577 ps.
The top's gates are padded to the latest of them and the tiles' branch is aligned so that the mean
arrival of the tiles' registers meets the mean of the top's registers, which puts the top's flops in
the same window.
The port registers on both sides of a tile boundary then see no skew of note.
SRAM clock pins are placed about 60 ps ahead of the registers that drive them, which covers the
macros' 50 ps hold time without rows of hold buffers.

=================================  ==============  ================================================
part of the path (SS)              time            from
=================================  ==============  ================================================
port to the tiles' clock pins      380.1 to 381.8  the top's tree, placement parasitics (top-19)
port to the tiles' clock pins      363.0 to 387.7  the routed top's extraction (top-19)
tile pin to its registers          146.8 to 196.4  the routed tile's view (tile-13-rebuild)
the tiles' flops                   530.6 to 583.4  flat, routed and extracted (top-19)
every flop of the unit             538.1 to 588.5  flat, the top after its tree (estimate, top-19)
every flop of the unit             484.4 to 659.1  flat, routed and extracted, before the route
                                                   repair (top-19)
every flop of the unit             508.9 to 678.6  flat, finished after the route repair (top-19)
every flop of the unit             507.1 to 643.0  flat, routed and extracted, before the route
                                                   repair (top-20)
tile pin to its registers          181.2 mean      sign-off's extraction of the tile
                                                   (signoff-tile-09, tile-15-slew)
the tiles' flops                   517.0 to 617.6  flat, routed and extracted, before the route
                                                   repair (top-21); west tiles about 50 later
every flop of the unit             517.0 to 652.3  flat, routed and extracted, before the route
                                                   repair (top-21)
every flop of the unit             506.6 to 725.1  flat, routed and extracted, after a first route
                                                   repair pass (top-21-eco, pass 1b, not kept)
the tiles' flops                   511.9 to 576.1  flat, global route, rows above the SRAMs
                                                   (top-23, estimate)
every flop of the unit             511.9 to 679.1  flat, global route (top-23, estimate)
every flop of the unit             513.1 to 704.6  flat, routed and extracted, before the route
                                                   repair (top-23)
every flop of the unit             522.2 to 661.9  flat, routed and extracted, before the route
                                                   repair, 20 um weight channels (top-25)
every flop of the unit             515.7 to 598.2  flat, global route, gates split at every SRAM and
                                                   within 50 um of their loads (top-26, estimate)
every flop of the unit             514.9 to 610.7  flat, routed and extracted, before the route
                                                   repair (top-26); tiles 2 and 3 565.9 to 610.7
every flop of the unit             513.1 to 588.7  flat, global route, the project's clock nets at
                                                   twice the spacing (top-27, estimate)
every flop of the unit             488.7 to 565.5  flat, routed and extracted, before the route
                                                   repair (top-27)
every flop of the unit             503.4 to 589.4  flat, global route, the mended reset RTL
                                                   (top-28, estimate)
every flop of the unit             486.1 to 556.7  flat, routed and extracted, before the route
                                                   repair (top-28)
=================================  ==============  ================================================

The nets of the project's own clock buffers (the tiles' branch, the spine's trunk, H-tree and pads)
take twice the minimum spacing on M5 to M7, like the stock tree's root nets.
Without it the branch's trunk nets carried 46 to 67% of their capacitance as coupling, the western
half's beside the activation stream's nets, and the western tiles' pins saw the clock 18 to 37 ps
after the eastern ones (top-25, top-26).

Routing moves the top's gate branches by up to 80 ps against their placement estimate, more than the
window allows, so the branches are aligned once more on the routed database with its extraction
(``flow/top/eco_clock.tcl``).
A tile gate is padded only where its tile's pin precedes the latest tile pin by more than 30 ps,
and then to within 30 ps of it, since padding every tile moves the tiles' mean and every gate branch
later against the 600 ps limit.
Each gate branch is padded, or loses pads, or takes its clock from higher in the spine's tree,
toward the tiles' registers' mean.
A gate behind a slow-pin or max-length buffer takes that buffer up the tree with it.
A second pass repeats the alignment on the first pass's own extraction, because the first pass's
branches moved by up to 100 ps against its view once routed (top-19).

A lower bound follows from the floorplan.
The farthest tile flop lies about 830 um of wire from the clock port, which takes 360 to 420 ps at
the 0.43 to 0.5 ps per um of buffered M5 to M7 wire, and the port's driver, one top gate, one tile
gate and a leaf stage add about 120 ps.
The tile's tree spends 146.8 ps before its earliest register, about 80 ps of it in the 130 um from
its pin to the far first-level buffers, so the tiles' window cannot move much earlier without moving
the tiles' clock pins.

The top's tree has two parts.
The spine's tree (``flow/top/clock_spine.tcl``) runs a trunk from the clock port along the band above
the SRAMs to the spine's centre and a binary tree of placed buffers from there to taps, each tap at
the centre of a group of gates no farther than 50 um from it.
A gate whose registers spread over more than 100 um (x plus y) is cloned, one clone for each group of
them, and from top-24 on a gate whose registers stand on both sides of an SRAM is first split at the
macro.
From 4c1f987 on, every side is split whatever its size, the groups are split again until each load
lies within 50 um of its group's centre, and no clone clocks more than 160 loads.
Each gate and clone stands at the register nearest its loads' centre, clear of the SRAM on that
side, and the spine's gates are legalised and held (FIRM) before the tree builder, which moves no
gate afterwards (from 56f495c, top-25).
Bank 1's read gate had clocked 288 registers west and east of its high data macro 116 to 175 ps after
its own clock pin, against about 95 ps for a gate of 128 registers on one side, and weight buffer 2's
read gate reached 26 of its registers across its macro, with clock slews up to 199.1 ps at TT (top-23-grt,
signoff-top-06).
The tree builder builds only the nets below the gates.
Each gate whose registers arrive early is then padded with buffers ahead of its clock pin, up to the
latest gate.
The eight tile gates (ICGx8DC) sit beside their tiles' clock pins on a branch of their own
(``flow/top/clock_tiles.tcl``): an H-tree of BUFx16f buffers from the clock port to the spine's
centre, to the middle of each pair of columns and to a buffer halfway between each column's two tile
pins, about 120 um a stage.
The H-tree's rows run 2 um above the SRAMs' upper edge (ffe3799).
Along that edge, over the macros' own M6 straps and the western buses, the global route of top-21
found no M6 for the western pair's net and laid 207.5 of its 238.8 um on M2 to M4 (5,956 ohm against
2,457 ohm for its eastern twin), and the western tiles' pins saw the clock 41 to 47 ps after the
eastern ones once routed (runs/top-21-eco.rst).
Routing that net again on the routed top did not lift it (162.0 um on M4).
With the rows above the SRAMs (top-23, global route only), the western tiles' flops came within 19 ps
of the eastern ones and every tile flop within 576.1 ps at SS (estimates), though the western pair's
net still has 140.8 um below M5 (runs/top-23-grt.rst).
After both are built, buffers at the root of one part align the tiles' registers (pin arrival plus
the mean of the tile view's clock-tree paths) with the mean of the spine's registers.

Port budgets
~~~~~~~~~~~~

In ``func`` the stream inputs have 450 ps of input delay, the result stream 400 ps of output delay
and the register port 2.5 ns each way, all counted from the mean clock arrival at the registers, so
the neighbors, balanced to the same insertion delay, launch and capture on the same reference.
In ``shift`` every port has 40% of its clock's period each way.

Every tile port is registered next to its pin, so a tile boundary path runs from a spine register to
a tile input register, or from a tile output register to a spine register, within one period less the
setup uncertainty (970 ps).
Both ends count from the mean clock arrival, because the top's flops are delayed to the tiles' mean
arrival.
The spine side holds the spine register's clock-to-output (about 65 ps at SS for a scan flop) and
the wire from a column's registers to the farthest pin of the tile, up to half a tile width plus the
channel (about 90 um), with its repeaters.
The tile side holds the port buffer, the short wire to or from the port register, and that
register's setup time or clock-to-output.
The spine side is the longer, so it is given 600 ps and the tile keeps 370 ps.

=====  ===========================  ==========  ==========
mode   ports                        max (ps)    min (ps)
=====  ===========================  ==========  ==========
func   inputs other than ``clk``    600         0
func   outputs                      600         0
shift  inputs other than ``clk``    4,000       0
shift  outputs                      4,000       0
=====  ===========================  ==========  ==========

Each delay is counted from the tile's mean clock arrival.
After the first clock tree, with placement parasitics at SS, the tile side took at most 251 ps on
the data inputs and 261 ps on the outputs.
The tightest port path is ``act_valid`` to the enable of the T0 clock gate, at 359 ps, because that
gate's clock arrives near the root, well ahead of the mean.
The minimum delays are zero, so the tile covers hold on its port paths by itself.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port front end.
Both are active low, and the clock of the domain must run during reset.
Each is sampled by a two-stage synchronizer in its own domain, whose output is the domain's reset.
Assertion is synchronized as well as release, so the port masks and clock gate enables see no edge
between clock edges.
Every flop uses its domain's reset synchronously.
Each unit of the top takes the core reset one cycle after the synchronizer, from a register of its own
that is placed with the unit, so that no single flop drives the reset along the spine.
The tile's ``rst_n`` comes from the top's core reset through two spine registers and the tile's
input register.

Port masks
~~~~~~~~~~

``s_act_axis_tready``, ``s_wgt_axis_tready``, ``m_res_axis_tvalid`` and ``reg_ack`` are each the AND of
their register and their domain's synchronizer output.
The three stream signals are also ANDed with the reset register of the unit behind them, so that they
stay low until that unit has left reset.
When ``rst_n`` is low at clock edge e, the synchronizer output falls after edge e+1, so transfers
complete normally on edges up to e+1 and no stream transfer completes from edge e+2 until the
logic raises its ready or valid after the reset ends.
The logic behind the ports is reset from edge e+3 on, two edges after the masks take effect, so a
beat taken on edge e+1 is taken in full before the reset clears it.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears every core register: the registers of :doc:`interface` return to their reset values,
a run in progress is abandoned, the weight image and both banks are emptied, a partly received group or
image is discarded, BIST stops, and every tile pipeline, accumulator and holding register is cleared.
The register port front end sees a synchronized copy of the core reset.
While it sees it, ``reg_ack`` is not raised for a new access, an access that is waiting for the core is
held and sent again once the core reset ends, and an access that was acknowledged keeps ``reg_ack``
high until ``reg_req`` falls.
An access is therefore performed once after the core reset, and any effect it had before the reset
was cleared by the reset.

``reg_rst_n`` clears the front end alone.
``reg_ack`` falls, and a request that is still high after the reset ends is taken as a new access.
The core side sees its request withdrawn and returns to idle.
A write whose acknowledge was lost to ``reg_rst_n`` may have been performed.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 20 ``clk`` cycles and 4 ``reg_clk`` cycles with both clocks
running (20 ns in ``func``).
That covers the synchronizer, the three-register pipeline to the tiles, and the register port's
two-stage copy of the core reset with one cycle of margin.
``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles (20 ns), which lets the core see the
withdrawn request and lower its acknowledge before the front end leaves reset.
Both may be asserted together or in any order.

Test
----

Modes are ``func`` and ``shift``.
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock gate passes its clock and
``test_mode`` bypasses both reset synchronizers, so the reset ports drive the resets directly.
The flow replaces every flop with a scan flop and stitches the chains by placement.
A chain never mixes clock domains or ends on a synchronizer's first stage.
Each tile has four chains behind its own ``scan_in`` and ``scan_out`` ports.
The top's scan ports are 40 bits wide: bits 0 to 31 carry tile t's chain k at bit ``4t + k``, bits 32
to 38 are the top's own ``clk`` chains and bit 39 its ``reg_clk`` chain.
No chain is longer than 2,500 flops.

Testbench
---------

The self-checking testbench ``tb/dabke_tcu_tb.sv`` drives the top's ports and compares every result
beat with the reference model's.
Its eleven runs are listed in ``design.json``, and the tile is tested where it stands, in all eight
copies.
The bench also sees the clock gates through their simulation model (``tb/models/icg_cell.sv``), which
counts the edges that each instance passes, and finds each gate by its instance name.

=====================================================  ===============================================  ==============================
rule                                                   gates                                            checked
=====================================================  ===============================================  ==============================
open on every edge on which its registers are reset    every ``clk`` gate of the top (edges e+3 to      every ``rst_n`` of every run
(``rst_n`` sampled low on edges e to f)                f+3), and of the tiles and their root gates
                                                       (e+5 to f+5), except the core's read data
                                                       register
closed up to the edge on which the broadcast is reset  the root gate of every disabled tile             every ``rst_n`` of
(e+3)                                                                                                   ``reset_slot``
closed while the unit is idle                          every gate                                       after each case and BIST, and
                                                                                                        at the end of every run
one edge for each row that enters the stage            L1 to L7 and A1 to A5 of every lane, none in a   every case and the workload
                                                       disabled tile
no edge while an image loads with no run armed         read registers of the weight buffers and banks   cases sent before ``START``
=====================================================  ===============================================  ==============================

The unit counts as idle 8 cycles after the last register access, stream beat or result beat with no
run armed, and the check then lasts 32 cycles.

The reset cases below are all in the run ``reset`` (seeds 1 and 2) unless another run is named.
Each reset is 20 ns, its minimum, except where a length is given.

========================================================  ===============================================================
case                                                      how it is tested
========================================================  ===============================================================
``rst_n`` alone in mid-traffic                            during a run on every tile with random result stalls, and on a
                                                          run with four tiles, 20 to 60 ns long, then a fresh run
``reg_rst_n`` alone in mid-traffic                        during an ID read while a run streams, and during a ``CONFIG``
                                                          write
access in the first cycle after ``rst_n``                 ``START`` in the first ``reg_clk`` cycle and the first weight
                                                          and activation beats in the first ``clk`` cycle, then the run
access in the first cycle after ``reg_rst_n``             a ``STATUS`` read and the first stream beats, and an ID read
                                                          after each withdrawn access of the sweep below
each reset at its minimum length, alone and together      the sweep below, 150 resets of each kind a seed
from a random state                                       six rounds a seed, each reset alone and both in turn, from a
                                                          run in progress, BIST, a load without a run or a register read;
                                                          the netlist runs of ``gatesim`` start from random and all-ones
                                                          register contents
in each cycle of a transfer between clocks                ``rst_n``, ``reg_rst_n`` and both together at 0.9 ns steps
                                                          from 0.35 to 44.5 ns after the request of a read, a ``START``
                                                          and a ``CONFIG`` write, each outcome as in :doc:`interface`
``rst_n`` in each cycle of a slot                         run ``reset_slot``: runs of 2 K-blocks and 3 groups on tile
                                                          masks 0x01, 0xE9 and 0x16, with results taken one cycle in six,
                                                          the broadcast ended by the reset on each row of the second
                                                          slot, and a full run of the same shape after each reset
no transfer while the logic behind a port is in reset     port mask assertions in every run
========================================================  ===============================================================

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is a 1.5:1 rectangle sized from the measured cell area of the routed tile.
Every cell of the tile routed at the frozen RTL (tile-12-rebuild), taps and the clock tree included,
covers 8,804 um2, and that area is taken as 58% of the core.
The core is inset by four rows (1.08 um) on every side, its height is a whole number of rail pairs
(0.54 um) and its width a whole number of sites (0.054 um).

=======================================  ===============
figure                                   value
=======================================  ===============
cells of the routed tile                 8,804 um2
core at 58%                              15,179 um2
die, 1.5:1 before rounding               153.6 x 102.4 um
die                                      153.90 x 102.60 um
core                                     151.74 x 100.44 um
die area                                 15,790 um2
cells over the core                      57.8%
=======================================  ===============

The first outline (159.95 x 107.46 um) was sized from synthesis, with each flop counted as a scan
flop of 0.36 um2 and 15% added for scan, the clock tree and repair, which overshot by 8%: the routed
tile filled 53.3% of its core.
``flow/tile/floorplan.py`` derives the outline.
It scales the measured area by the synthesis estimate of a newer netlist against that of the
measured one, and stops if a netlist needs more than 60% of the core.
Once ``TILE_OUTLINE`` fixes the outline for the top, the script keeps it.

Pins
~~~~

Every signal pin is on M5 at the south edge, which faces the spine.
The lower four copies are mirrored about the x axis, so their pins face the spine from above and keep
their x positions.
The 509 pins are spread evenly over a 70 um window centred on the edge (0.14 um apart, about three
M5 tracks) and snapped to the M5 tracks.
The window leaves room for the top's SRAMs between the pins of neighbouring tiles (see SRAMs under
Top floorplan and power grid).
Activation group g (bytes 4g to 4g+3) feeds weights 2g and 2g+1 of every lane, so the groups run in
order along the window and the other ports sit between groups 3 and 4.

=========================  ==================================================================
part of the edge           pins, west to east
=========================  ==================================================================
west                       ``act_data[127:0]``
middle                     ``wgt_valid``, ``wgt_data``, ``act_valid``, ``act_scale``,
                           ``act_row``, ``act_first``, ``act_last``, ``rst_n``, ``clk``,
                           ``scan_en``, ``scan_in``, ``scan_out``, ``res_ready``,
                           ``res_valid``, ``res_overwrite``, ``res_data``
east                       ``act_data[255:128]``
=========================  ==================================================================

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

=====  =========================================  ==============================================
layer  shapes                                     role
=====  =========================================  ==============================================
M1     rails, 0.018 um, every 0.54 um              cell supply
M2     rails over M1, 0.018 um                     cell supply
M5     straps, 0.12 um, a pair every 5.4 um        joins the rails to M6
M6     straps, 0.288 um, a pair every 5.4 um       tile supply pins, under the top's M7 straps
=====  =========================================  ==============================================

Signals route on M2 to M6 and the clock on M4 to M6.
Clock wires are estimated with M5's resistance and capacitance before they are routed.
Tap cells stand every 25 um in each row.

Clock tree
~~~~~~~~~~

The tile's clock tree is built by ``flow/tile/clock_tree.tcl`` before the tree builder runs, which
then finds only the port's net with one load and leaves the tree as it is.
Every clock gate that synthesis or the RTL placed is cloned until each clone clocks at most 16 of
the gate's registers, grouped by location, and stands at their centre.
Each clone takes the gate's enable and test enable.
The few ungated registers are grouped the same way behind a BUFx6f each.
From the clock pin, a BUFx24 root drives four BUFx24 buffers at the centres of four groups of
leaves, and each of those drives sixteen more at the centres of their own groups, which drive the
leaves.
Every register thus sees the root, two buffer levels and one gate or leaf buffer, all SLVT.

=====================  ==============  =====================================================
level                  cell            drives
=====================  ==============  =====================================================
root                   BUFx24          four buffers, from beside the clock pin
first level            BUFx24          sixteen buffers each
second level           BUFx24          about ten leaves each
leaf                   ICGx5 or BUFx6f  at most 16 registers, from their centre
=====================  ==============  =====================================================

The tree builder had hung the 102 gates on a tree of its own, built a subtree below each and padded
the ungated registers with nine delay buffers up to the deepest gate.
On the same placement, with placement parasitics at SS, its registers arrived 277.1 to 352.0 ps
after the clock port and those of the tile's own tree arrive 185.1 to 224.6 ps after it (estimates,
tile-13).

Scan
~~~~

At floorplan every flop is replaced by the SDFH scan flop of its size and threshold voltage, with
``SE`` on ``scan_en``, and the clock gates that synthesis added have their ``SE`` joined to
``scan_en``.
After global placement the flops are cut by x into four strips of equal count, one for each chain.
A chain climbs the west half of its strip and comes back down the east half in 1.08 um bands, so it
starts and ends at the pin edge.
Along that path the flops of one clock gate are kept together, because a hop between two gated
branches sees their skew directly and needs hold buffers.
Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` (2,109 flops each at the first placement).
``SDFH`` has only ``QN``, which drives the next ``SI``, so the data inverts at every stage of a chain.
The flow writes the chains in order to ``scan_chains.txt`` beside its results.

Flow checks
~~~~~~~~~~~

The flow through global placement stops on a constraint that matches nothing, an unconstrained
endpoint or port, an illegal macro or a supply pin that is not on its net.
``scripts/check_floorplan.py`` then holds the placed tile and the flow's settings to the outline,
utilisation, core keep-out, pin edge and layers, supply layers and the chains above.

Top floorplan and power grid
----------------------------

The top is a 2:1 rectangle built around the tile outline.
A 20 um channel on the west edge carries the ports, the four tile columns are 10 um apart, and a 5 um
margin closes the east edge, so a tile of width w and height h gives a top of width 4w + 55, which is
6h + 55 for the planned 1.5:1 tile.
The height is half the width, rounded up to whole 0.27 um rows, and the width is then twice the
height.
The tiles are flush with the north and south edges, so the spine between the tile rows is the height
less 2h, which is h + 27.5 for the planned tile.
``flow/top/floorplan.py`` reads w, h and the tile's pin window from the tile's LEF and derives every
figure below from them.

=================================  ====================  ====================================
figure                             rule                  tile 153.90 x 102.60
=================================  ====================  ====================================
width                              2 x height            670.68 um
height                             (4w + 55) / 2, rows   335.34 um
die area                           width x height        224,906 um2
spine                              height - 2h           130.14 um
lane above the SRAMs               spine - 84            46.14 um
column c west edge                 20 + c p              20.016, 183.888, 347.760, 511.632 um
column pitch p                     w + 10, 48 nm grid    163.872 um
=================================  ====================  ====================================

``place_macro`` moves a macro's origin up to the next multiple of 48 nm, so the column pitch is
w + 10 rounded down to that grid and the first column starts at 20.016 um.
Every channel between tiles is then 9.972 um.

The two rows against each tile row are left empty, because the rails on a tile's edge lie in the
tile's part of the power grid, which the core grid does not reach.

Every standard cell sits in the spine.
Rows exist only there, and hard placement blockages cover the west channel, the tile channels and the
east margin beside the tiles.

The top's signals route on M2 to M7 and its clock on M6 and M7, and M8 and M9 carry only the supply.
The tiles block M1 to M6 and the SRAMs M1 to M4, so the spine's horizontal buses cross the SRAM
groups on M6 over the macros or in the lane above them.
Global routing therefore takes no track reduction on M4 to M7, where no cell has a pin.
With the platform's reduction of 0.25 on those layers, global routing took 1.668 m of wire for
1.135 m of placement HPWL and moved the flops' clock arrivals by up to +399 ps from the placement
estimate (run top-13-grt); without it, 1.425 m and -49 to +73 ps (run top-15-grt).

Tiles
~~~~~

Tile t = 2c + r sits in column c, in the north row (r = 0, orientation R0, at y = height - h) or
the south row (r = 1, orientation MX, at y = 0).
Both rows face the spine with the pin edge.
``place_macro`` snaps the tiles to the routing grid, which moves them by at most 0.1 um.

SRAMs
~~~~~

The SRAMs stand upright on the spine's south edge, against the south tiles, and leave the lane
along the north tiles free of SRAM obstructions on M1 to M4.
They sit in the gaps between the pin windows of neighbouring columns, with 1 um of clearance to each
window, and every pin edge faces a channel of logic: a channel between two macros, or the spine
under a column.
The two 256x32 macros are stacked into one 84 um column.

=====================  ===========  =====  ===============================================
macro                  orientation  pins   place, west to east
=====================  ===========  =====  ===============================================
weight buffer 0        R0           west   first between columns 0 and 1
weight buffer 1        MY           east   second, then a 20 um channel
weight buffer 2        R0           west   third
bank 0 bits 127:0      R0           west   first between columns 1 and 2
bank 0 bits 255:128    MY           east   second, then an 8 um channel
bank 0 scale           R0           west   third, stacked over the bank 1 scale
bank 1 scale           MY           east   third, then an 8 um channel
bank 1 bits 255:128    R0           west   fourth
bank 1 bits 127:0      MY           east   fifth
weight buffer 3        MY           east   first between columns 2 and 3, then a 20 um channel
weight buffer 4        R0           west   second
weight buffer 5        MY           east   third
=====================  ===========  =====  ===============================================

A weight group is 70.16 um wide and the activation group 91.24 um.
The channel between weight buffers 1 and 2 takes the pins of both, and the loaders' traffic from the
west end passes it.
At 12 um it held 30.3% of its area in cells, against 17.5% in its eastern twin, and every router
violation and global-route overflow of the route repair's passes on top-21 lay in it
(runs/top-21-eco.rst), so both weight channels are 20 um wide from top-24 on.

The activation group is the widest, so the gap between two columns' pin windows, the column pitch
less the window, must hold 91.24 um and 1 um of clearance on each side.
With the 163.872 um pitch of a 153.90 um tile, the window can take at most 70.63 um.
The tile spreads its pins over a 70 um window, whose outer pins stand 69.89 um apart, so the gap is
91.98 um and 0.74 um of it is unused.

Pins
~~~~

Every top port is on the west edge, within the spine, on M4 and M6.
The edge is divided into bands, each as long as its share of the 946 ports, from north to south:
register port, weight stream, ``clk`` and ``rst_n``, activation stream, result stream, and the test
ports.

Power grid
~~~~~~~~~~

=======  ======================================  ==============================================
layer    straps                                  connects
=======  ======================================  ==============================================
M1, M2   0.018 um rails on every row             standard cells
M5, M6   0.216 um every 2.16 um, 0.288 um every  SRAM M4 pins, over each SRAM and 1 um around it
         5.4 um, per net
M7       0.544 um every 5.4 um per net, over     SRAM M6 straps, M8
         each SRAM
M7       0.544 um every 10.8 um per net, VSS     rails through stacked vias, tile M6 pins
         5.4 um from VDD, outside the SRAMs
M7       one 0.544 um strap of a net about 1 um  rails through stacked vias
         inside each row end whose last stack of
         that net lies over 2.7 um away
M8       2.0 um every 10 um per net, VSS 5 um    M7
         from VDD
M9       three 3.2 um straps under each bump     M8, and the bump pads
         column, 6 um apart
=======  ======================================  ==============================================

Rows end 1 um short of each SRAM's side and at the core's edges, where a rail beyond the last
stack of a net is fed from one end only.
On the regular straps that length reached 9.4 um, and clock buffers at such ends dropped VDD by 2.6%
(pir-top19).
A rail fed at both ends of a 10.8 um span drops as much under an even load as one fed from one end
over 5.4 um, so ``flow/top/pdn.tcl`` reads the rows' ends and adds the single straps of the table
where a net's last stack lies more than 2.7 um from an end (10 for VDD and 11 for VSS on the
floorplan of 1546fed).

Via arrays between M6 and M7 use a cut pitch of 0.08 um and between M8 and M9 one of 0.114 um,
because the default arrays break the deck's cut spacing.
The flow's own grid analysis reads M8 and M9 with the extraction rules' resistances, which the
platform leaves out.

A 256x128 macro draws 5 mW, 7.1 mA at 0.7 V, over 16.72 x 84 um, which is about 2.5 W/mm2 with its
channel.
Each M5 strap reaches every M4 rail pair of the macro, each M6 strap carries about 0.5 mA, and the
macro grid's own M7 straps meet every M6 strap three times a net within the macro's width.
With the core grid's M7 alone a strap could meet only one, and carry its current up to 16.7 um.

Bumps
~~~~~

VDD and VSS bumps each lie on a 50 um lattice, VSS offset by 25 um in x and y, centred on the top.
At the current size (670.68 x 335.34 um) that is 98 VDD and 78 VSS bumps, in columns 25 um apart
from x = 10.34 um and rows 25 um apart from y = 17.67 um (``bumps.csv`` of the floorplan).
Each bump is a 16 um square pad over the three M9 straps of its column and is fed at four points on
each of them, twelve points a bump.
``flow/top/power_sources.py`` writes these points from the built grid as the ``[power]`` sources of
the top's sign-off configuration.

RTL freeze
----------

The RTL is frozen at commit 238a0ac, the last change that the layout runs called for (one level of
clock gating in the top, runs/top-07-trunk.rst).
The tile's logic has not changed since 40227a3.
A later change to ``rtl/`` must name, in its commit message, the report, review finding or failing
test that calls for it.
Six changes have been made since.
29e879a takes ``m_res_axis_tready`` off the collector's gate enables, as top-09-cts calls for; every
top from top-10-cts on is built from it.
The second makes the tile's three shadow-buffer assertions wait for a reset that the tile has seen,
as signoff-top-01 calls for (the top's netlist simulation stopped on them at 1 ns from a random
start, before the unit's synchronous reset reached the tile); the flag that they read has no other
load and is removed with them in synthesis, so the tile's netlist does not change.
ec8edb2 registers the BIST compare enable and expected pattern in each weight buffer and activation
bank, as signoff-top-03 calls for.
That run missed setup by 25.5 ps from ``u_bist.expect_invert`` to ``u_wgt_buffer.mismatch_q[4]``, and
the compare nets had slews up to 460 ps.
BIST issues them a cycle earlier, so its length and ``BIST_FAIL`` are unchanged.
It adds 24 flops and removes two, and it was first laid out in top-18-route.
The fourth replaces the collector's output register and its skid entry with the two result slots,
as top-19-route calls for.
That run's finished top missed setup by 89.0 ps from ``m_res_axis_tready``, which fanned out to about
260 loads across the collector into the select in front of the 257 output registers.
The ready now reaches four registers.
The change adds two flops and keeps two clock gates in the output stage.
The top bench passes unchanged, with the same 8,982 cycles for the workload.
It is first laid out in top-20.
83b3a15 opens each tile's root gate from the edge on which the tile's input register takes the reset,
as the bench run ``reset_slot`` calls for, and with 24cad4e keeps the ten unit reset registers and the
tile reset root as flops of their own, as ``make reset-registers`` calls for.
Both are first laid out in top-28.
