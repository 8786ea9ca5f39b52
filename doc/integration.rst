Dabke-TCU integration
=====================

``dabke_tcu`` is a 2:4-sparse FP8 tensor unit for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
It multiplies blocks of 32 E4M3 activations by compressed 2:4 weight blocks, applies both E8M0 block
scales and returns FP32 rows, with a peak of 1,024 dense-equivalent MACs per cycle.
It is a hardened block of 670.68 x 335.34 um (224,906 um2, top-18-route and top-19-route) that holds eight hardened
tiles ``tcu_tile`` of 153.90 x 102.60 um (15,790 um2, tile-13-rebuild) and twelve SRAM macros, with
every signal port on its west edge.

The function of each port and register is specified in :doc:`interface`, and the floorplan and
clocking in :doc:`spec`.

Status
------

The design is not signed off at the top level.
The tile has SIGNOFF PASS in signoff-tile-09 (on tile-15-slew), but the top has no SIGNOFF PASS
yet.
The last sign-off of the top (signoff-top-03, on top-15-route) failed drc and left slack, clocks,
electrical, routing and lvs open.
The latest top, top-19-route, was routed and repaired on its routed database with one router
violation left, and it has not been signed off.
The hand-off views were last written from tile-12 and top-15-route (handoff-01), and they must be
written again once a top passes sign-off.

Outline and layers
------------------

Four tiles stand above a central spine and four mirrored copies (MX) below it, with their pin edges
facing the spine, which holds the SRAMs and the shared logic.

==========================  ==================================================================
item                        value
==========================  ==================================================================
die of ``dabke_tcu``        670.68 x 335.34 um, 2:1, spine 130.14 um (top-19-route)
die of ``tcu_tile``         153.90 x 102.60 um, 1.5:1 (tile-13-rebuild)
signal routing              M2 to M7 at the top, M2 to M6 in the tile
supply only                 M8 and M9
top signal ports            946, on the west edge within the spine, on M4 and M6
top supply pins             VDD and VSS straps on M9, under the bumps
tile signal pins            509, on M5 in a 70 um window centred on the south edge
tile supply pins            VDD and VSS straps on M6, 0.288 um, a pair every 5.4 um
==========================  ==================================================================

Ports and budgets
-----------------

The budgets below are the external delays of the functional constraints
(``constraints/dabke_tcu.func.sdc``).
Each delay counts from the mean clock arrival at the unit's registers.
The constraints take as reference the register whose clock arrival lies nearest the mean of its
clock's registers (``-reference_pin`` in the written SDC), so a neighbour balanced to the same
insertion delay launches and captures on the same reference.
The minimum delays are zero, so the unit covers hold at its ports by itself.
The constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and load every output with 4.0 fF.
Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, cells and nets a 5% derate each
way, and the SRAM macros 10%.

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  ===  =====  =============================================================
port           dir  width  constraint
=============  ===  =====  =============================================================
``clk``        in   1      core clock, 1,000 ps in ``func``, 10,000 ps in ``shift``
``reg_clk``    in   1      register port clock, 5,000 ps in ``func``, 10,000 ps in
                           ``shift``, asynchronous to ``clk``
``rst_n``      in   1      input delay 0 on ``clk``, at most 1,000 ps into its synchronizer
``reg_rst_n``  in   1      input delay 0 on ``reg_clk``, at most 1,000 ps into its
                           synchronizer
=============  ===  =====  =============================================================

The reset ports have no hold check against either clock.
Paths between ``clk`` and ``reg_clk`` are held to 1,000 ps without clock latency and have no hold
check, because every crossing is synchronized or held by the handshake.

Register port
~~~~~~~~~~~~~

=============================  ===  =====  ===========  ========  ========
port                           dir  width  clock        max (ps)  min (ps)
=============================  ===  =====  ===========  ========  ========
``reg_req``, ``reg_write``     in   1, 1   ``reg_clk``  2,500     0
``reg_addr``                   in   8      ``reg_clk``  2,500     0
``reg_wdata``                  in   32     ``reg_clk``  2,500     0
``reg_ack``                    out  1      ``reg_clk``  2,500     0
``reg_rdata``                  out  32     ``reg_clk``  2,500     0
=============================  ===  =====  ===========  ========  ========

Streams
~~~~~~~

=============================================  ===  =====  =======  ========  ========
port                                           dir  width  clock    max (ps)  min (ps)
=============================================  ===  =====  =======  ========  ========
``s_act_axis_tdata``                           in   256    ``clk``  450       0
``s_act_axis_tuser``                           in   8      ``clk``  450       0
``s_act_axis_tlast``, ``s_act_axis_tvalid``    in   1, 1   ``clk``  450       0
``s_act_axis_tready``                          out  1      ``clk``  400       0
``s_wgt_axis_tdata``                           in   256    ``clk``  450       0
``s_wgt_axis_tlast``, ``s_wgt_axis_tvalid``    in   1, 1   ``clk``  450       0
``s_wgt_axis_tready``                          out  1      ``clk``  400       0
``m_res_axis_tdata``                           out  256    ``clk``  400       0
``m_res_axis_tlast``, ``m_res_axis_tvalid``    out  1, 1   ``clk``  400       0
``m_res_axis_tready``                          in   1      ``clk``  450       0
=============================================  ===  =====  =======  ========  ========

Test ports
~~~~~~~~~~

==================================  ===  =====  ===========  ========  ========
port                                dir  width  clock        max (ps)  min (ps)
==================================  ===  =====  ===========  ========  ========
``scan_en``, ``test_mode``          in   1, 1   ``clk``      100       0
``scan_in[38:0]``                   in   39     ``clk``      100       0
``scan_out[38:0]``                  out  39     ``clk``      100       0
``scan_in[39]``                     in   1      ``reg_clk``  500       0
``scan_out[39]``                    out  1      ``reg_clk``  500       0
==================================  ===  =====  ===========  ========  ========

In ``func`` the test ports carry nothing, and ``scan_en`` and ``test_mode`` must be 0.
Their tenth of a period only keeps the paths bounded.

In ``shift`` (``constraints/dabke_tcu.shift.sdc``) both clocks have a period of 10,000 ps and every
port has 4,000 ps of input or output delay and a minimum of 0.
The register port, ``reg_rst_n``, ``scan_in[39]`` and ``scan_out[39]`` refer to ``reg_clk`` there,
and every other port, ``rst_n`` included, to ``clk``.

Clocks
------

Every flop of the unit, the tiles' included, shares one arrival window, which must lie at most
600 ps after the ``clk`` port at SS and be at most 100 ps wide.
Neighbouring units are balanced to the same insertion delay.
The port budgets count from the mean of that window, so the mean arrival is the figure to balance
to.
The top delays its own flops to the tiles' mean arrival, so the registers on both sides of a tile
boundary see no skew of note.

The latest flat figures, with the routed top's extraction and the tiles of signoff-tile-07, are these:

=======================================  ======================  ======================  ===============
figure                                   SS                      FF                      run
=======================================  ======================  ======================  ===============
every flop of the unit, finished         508.9 to 678.6 ps       not measured            top-19-route
spread, finished                         169.8 ps                not measured            top-19-route
the tiles' flops, finished               538.4 to 585.5 ps       not measured            top-19-route
every flop of the unit, routed           484.4 to 659.1 ps       not measured            top-19-route
mean arrival, routed                     555.2 ps                not measured            top-19-route
spread, routed                           174.6 ps                not measured            top-19-route
the tiles' flops, routed                 530.6 to 583.4 ps       not measured            top-19-route
every flop at global route (estimate)    509.1 to 632.3 ps       362.6 to 467.0 ps       top-19-route
mean at global route (estimate)          537.3 ps                388.7 ps                top-19-route
spread at global route (estimate)        123.3 ps                104.4 ps                top-19-route
port to the tiles' pins, routed          363.0 to 387.7 ps       not measured            top-19-route
tile pin to its registers, slow view     146.8 to 196.4 ps       not measured            tile-13-rebuild
tile port register skew                  10.7 ps                 not measured            signoff-tile-07
=======================================  ======================  ======================  ===============

The routed figures are from the top's extraction before its route repair, the finished ones after
it.
The tiles' flops meet the 600 ps limit, but the top's own branches do not: the broadcast root gate's
first clone is the latest (659.1 ps) and the reset synchronizers the earliest (484.4 ps), so the unit
misses both the insertion and the spread limits.
The route repair aligned those branches to the tiles' registers on the routed database, but they
moved further than its view predicted (the broadcast root 50 ps early, the weight buffer's macro-2
read branch 100 ps late).

The ``clk`` port and ``rst_n`` share one band of the west edge, between the weight stream above and
the activation stream below.
On the die of top-18-route the floorplan's rule (``flow/top/floorplan.py``) puts that band at
y = 185.96 to 186.23 um.
The figure comes from the rule and was not read from the routed database.
From the port, the tiles' branch runs along the port's row to the spine's centre, and the spine's
tree runs along the band above the SRAMs.
A tile's ``clk`` pin sits near the middle of its south edge, between ``rst_n`` and ``scan_en``.

Resets
------

Both resets are active low and may be asserted asynchronously.
Each is sampled by a two-stage synchronizer in its own domain, so assertion is synchronized as well
as release, and the clock of the domain must run during reset.
They may be asserted together or in any order.

=============  ===========  ============================================  ==================================
reset          domain       minimum length                                clears
=============  ===========  ============================================  ==================================
``rst_n``      ``clk``      20 ``clk`` and 4 ``reg_clk`` cycles, both     every core register, the tiles
                            clocks running (20 ns in ``func``)            included
``reg_rst_n``  ``reg_clk``  4 ``reg_clk`` cycles (20 ns)                  the register port front end
=============  ===========  ============================================  ==================================

When ``rst_n`` is sampled low at edge e, stream transfers still complete on edges up to e+1 and none
completes from e+2 on until the logic behind the port raises its ready or valid after the reset.
A register access that arrives during ``rst_n`` is held and performed once after it.
A write whose acknowledge is lost to ``reg_rst_n`` may have been performed.
In ``shift`` ``test_mode`` bypasses both synchronizers, so the reset ports drive the resets directly
and must be held high.

Supplies and bumps
------------------

VDD and VSS bumps each lie on a 50 um lattice centred on the die, VSS offset by 25 um in x and y.
Each bump is a 16 um square pad over three 3.2 um M9 straps of its net, 6 um apart, and each strap
is fed at four points under the pad, twelve points a bump.
``flow/top/power_sources.py`` writes these points from the built grid as the ``[power]`` sources of
the top's sign-off configuration.
Below M9, M8 straps of 2.0 um run every 10 um per net, VSS 5 um from VDD, and land on the M7 straps
that feed the rails, the tiles' M6 pins and the SRAM grids.

On the die of top-18-route the floorplan script gives 98 VDD and 78 VSS bumps, in 27 columns 25 um
apart from x = 10.34 um and 13 rows 25 um apart from y = 17.67 um.
These positions follow from the script's rule and were not read from the routed database.

The static drop is measured from the bump pads, so any drop in front of the bumps adds to it.
The levels share 2.4% of the supply at the workload's power (3% at 1.25 times).

=============  =====  ==============  ==============  =============================================
level          limit  VDD             VSS             run
=============  =====  ==============  ==============  =============================================
``tcu_tile``   0.5%   0.47%           0.45%           signoff-tile-09, on tile-15-slew
``dabke_tcu``  1.9%   1.67%           1.75%           signoff-top-03, on top-15-route (estimates)
``dabke_tcu``  1.9%   1.69%           1.75%           top-17-pdn, the current grid in a scratch
                                                      session with sign-off's inputs (estimates)
``dabke_tcu``  1.9%   2.60%           1.63%           pir-top19, on the finished top-19-route
                                                      (estimates)
``dabke_tcu``  1.9%   1.70%           1.46%           signoff-top-06, on top-21-route before its
                                                      route repair, with the row-end straps
                                                      (estimates)
=============  =====  ==============  ==============  =============================================

The top's figures rest on the SRAMs' typical-only view and on the SRAM powers that its sign-off
configuration sets (5 mW for each 256x128 macro and 2 mW for each 256x32).
top-19-route dropped 2.60% on VDD at two row ends beside macros, fed from one end over up to 9.4 um
of rail; from top-21 on, a strap of each supply stands about 1 um inside every row end whose last
stack of that net lies over 2.7 um away (doc/spec.rst, Power grid).

Hand-off views
--------------

The views are built by ``make handoff`` from the final databases of both levels (``6_final.odb`` and
``6_final.gds`` under build/tile and build/top, as ``make signoff`` leaves them).
Each level's views are written into build/handoff/LEVEL/ and then read back by a tool that uses
them, so a view that cannot be read fails the target.
The top's views are built with the tile's own hand-off views.
The views are build products and are not committed.

===========  ==================================  =============================================
view         files                               written by
===========  ==================================  =============================================
layout       LEVEL.gds                           the flow's GDS, the top with its tiles merged
abstract     LEVEL.lef                           ``write_abstract_lef -bloat_occupied_layers``
timing       LEVEL_slow.lib, LEVEL_typical.lib,  ``write_timing_model``, one session a corner
             LEVEL_fast.lib
netlist      LEVEL.v                             ``write_verilog``, scan chains included, taps,
                                                 fill and decap left out
parasitics   LEVEL.spef                          OpenRCX with the platform's extraction rules
constraints  LEVEL.func.sdc, LEVEL.shift.sdc     the mode's constraints, written by ``write_sdc``
===========  ==================================  =============================================

========  =======================  =======  ===========
view      Liberty of the cells     supply   temperature
========  =======================  =======  ===========
slow      SS                       0.63 V   100 C
typical   TT                       0.70 V   25 C
fast      FF                       0.77 V   0 C
========  =======================  =======  ===========

The platform's extraction rules hold a single process corner, so one SPEF of each level serves SS,
TT and FF.
Sign-off does the same.
OpenRCX asked for three corners from these rules stops with RCX-0222 and writes no SPEF
(handoff-01).

The timing views are timed with that SPEF and propagated clocks, without source latency.
They come from the functional constraints with the ``set_driving_cell`` lines removed, because the
view would otherwise carry the driver's delay in every arc.
``scan_en`` is left free so that the scan ports keep their arcs, and shift timing is given by the
shift constraints.
``write_timing_model`` leaves out the derates, so the views carry nominal delays and the
integrating level applies its own.
Each input's setup and hold in a view is a single figure taken at the input slew of the view's
constraints, so the integrating level must keep the slew at the inputs near that.
On top-18-route flat timing missed setup by 97.5 ps at a tile's first scan flop, fed from the top's
scan input through 400 um of wire at 272.7 ps of slew.
Every view, the flow's and the hand-off's, therefore carries a ``max_transition`` of 80 ps on every
data input, and that miss is gone in top-19-route.

The top's views rest on the SRAMs' typical-only view at every corner and on the tile's views, so
their timing figures are estimates.
The SRAM macros are empty cells in the GDS, because the platform has no layout for them.
The top's GDS holds the shapes of the tile's standard cells twice, once from the platform's GDS and
once from the tile's (handoff-01).
The written constraints name each port's reference pin, chosen with SS and FF loaded together, and
no longer need sign-off's helper.
They can therefore name other reference registers than sign-off, which picks one at each corner.

In handoff-01 all 16 read-backs passed on the views of tile-12 and top-15-route.
The top's abstract and each of its timing views held 948 pins, its views 1,532 arc sets, and its
netlist 48,372 cells with 8 tiles and 12 SRAMs.
No integrating flow has used the views, and they have not been compared against flat timing of the
unit.
The views of tile-13-rebuild and of a top after top-15-route have not been written.

Tile abstract
~~~~~~~~~~~~~

The tile's views are written in the same way.
Every tile port is registered next to its pin, and its ports have 600 ps of input and output delay in
``func`` and 4,000 ps in ``shift``, with a minimum of 0, counted from the tile's mean clock arrival.
A tile blocks M1 to M6 over its outline, so the top crosses it on M7 to M9 only.
In handoff-01 the abstract and each timing view of tile-12 held 511 pins and its views 884 arc sets.

Scan
----

The flow replaces every flop with an ``SDFH`` scan flop and stitches the chains by placement.
No chain mixes clock domains or ends on a synchronizer's first stage.
``SDFH`` has only ``QN``, which drives the next ``SI``, so the data inverts at every stage of a chain.
Every ``scan_out`` bit is gated by ``scan_en`` and reads 0 outside shift.

================  =========================  ===========  ====================================
scan bits         chain                      clock        length
================  =========================  ===========  ====================================
4t + k (0 to 31)  chain k of tile t          ``clk``      about 2,341 flops, 9,366 a tile
                                                          (tile-08-cts)
32 to 38          the top's own chains       ``clk``      about 1,904 flops each (top-03-place)
39                the top's register port    ``reg_clk``  64 flops (top-03-place)
================  =========================  ===========  ====================================

``make scan-shift-top`` shifted all 88,331 scan flops of top-13-cts through their chains.
The chains of top-18-route, the first layout with the BIST compare registers (24 flops added and
two removed), have not been measured yet, and no scan shift has run on that layout.

To shift, set ``test_mode`` and ``scan_en`` to 1 and hold ``rst_n`` and ``reg_rst_n`` high.
Run ``clk`` and ``reg_clk`` at 100 MHz, which the shift constraints time (the project's shift
simulation drives both from one clock).
``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset synchronizers.
``func`` and ``shift`` are the only modes that are constrained.

BIST
----

BIST runs March C- on all twelve macros in parallel, once with a solid background and once with a
checkerboard.
It is started and read from the register port.

=======  =============  ======  ====================================================
addr     register       bits    use
=======  =============  ======  ====================================================
0x02     ``COMMAND``    1       ``BIST_START``
0x03     ``STATUS``     0, 1    ``ARMED``, ``BUSY``, must be 0 to start
0x03     ``STATUS``     5       ``BIST_BUSY``
0x03     ``STATUS``     6, 7    ``BIST_DONE``, ``BIST_PASS``
0x04     ``ERROR``      2       ``COMMAND_REFUSED``
0x05     ``BIST_FAIL``  5:0     weight buffers 0 to 5
0x05     ``BIST_FAIL``  8:6     bank 0: data bits 127:0, data bits 255:128, scale
0x05     ``BIST_FAIL``  11:9    bank 1: data bits 127:0, data bits 255:128, scale
=======  =============  ======  ====================================================

1. Read ``STATUS`` and check that no run is armed or busy.
2. Write 0x0000_0002 to ``COMMAND``.
   A ``BIST_START`` while a run is armed or busy, or BIST runs, is refused and sets
   ``COMMAND_REFUSED``.
3. Poll ``STATUS`` until ``BIST_DONE`` is set.
   ``BIST_DONE`` and ``BIST_PASS`` clear when BIST starts, and :doc:`spec` (BIST) gives its length.
4. ``BIST_PASS`` set means no macro failed.
   Otherwise ``BIST_FAIL`` gives the failing macros.
5. Load a new weight image and activation groups before the next ``START``.

While BIST runs, ``s_act_axis_tready`` and ``s_wgt_axis_tready`` are low.
BIST leaves every macro at zero and the weight image and both banks empty, and the loaders start
again from bank 0.
The testbench's ``bist`` run is part of sign-off's netlist simulation, and ``make bist-gate`` runs
BIST from the register port on the top's final netlist, clean and with a stuck bit planted in one
macro's model, which must be reported in that macro alone.

Power
-----

Power is measured at TT (0.7 V, 25 C) with the extracted parasitics over three workloads: the
sustained GEMM with every tile enabled (M = 256, K = 1,024), idle, and the same GEMM with two tiles
enabled (``TILE_ENABLE`` 0x03).
The standard-cell figures cover the top and all eight tiles, clock trees included.
The SRAMs' figures rest on their typical-only view and are estimates.

=====================  ===========================  ================  ============  ====================
workload               standard cells of the unit   SRAMs (estimate)  of full load  run
=====================  ===========================  ================  ============  ====================
full load              336.20 mW                    34.30 mW                        power-01
idle                   27.38 mW                     1.55 mW           8.1%          power-01
two tiles busy         117.61 mW                    33.92 mW          35.0%         power-01
sign-off workload      392.456 mW, whole unit                                       signoff-top-03
                       (estimate)
sign-off workload      30.8 mW, one tile                                            signoff-tile-07
=====================  ===========================  ================  ============  ====================

The three workloads of power-01 were measured by ``make power-ratios`` on the finished netlist and
extraction of top-19-route with the tile of tile-13-rebuild, against limits of 15% for idle and 40%
for two tiles.
The full load splits into 42.02 mW for the top and 294.18 mW for the tiles.
signoff-top-02 had measured 374.91 mW, 3.3% and 31.5% on top-11-route with tile-10.
Sign-off's figure of signoff-top-03 is on top-15-route (recorded in runs/signoff.csv), and that of
signoff-tile-07 on tile-13-rebuild.
``make power-ratios`` measures the final netlists that ``make signoff`` leaves, and
``signoff run signoff/dabke_tcu.toml`` gives sign-off's figure of the unit.

Open items
----------

Every item stands in signoff/pending, and each keeps the top from sign-off.

================  ===================================================================================
item              state
================  ===================================================================================
``slack``         The routed top of top-15-route misses setup by 25.5 ps at SS on 2 endpoints, hold
                  by 18.7 ps at FF on 388 and hold by 11.4 ps at SS on 7 (signoff-top-03).
``routing``       The route repair of top-19-route ended with one M4 spacing between the stacked
                  scale macros, which the floorplan now separates (top-19-route).
``clocks``        16 of the 13,403 clock pins of top-15-route reach 144.5 ps of slew at TT against
                  60 ps (signoff-top-03), and the ten clock buffers that top-16-eco added are not
                  routed.
``flat_clock``    Every flop of the finished top-19-route sees the clock 508.9 to 678.6 ps after the
                  port at SS, a spread of 169.8 ps, against 600 ps and 100 ps, with the misses on
                  the top's own branches (top-19-route).
``flat_timing``   Flat over the finished top-19-route in ``func`` at SS, setup misses by 89.0 ps and
                  hold by 9.5 ps, and at FF hold by 37.3 ps; in ``shift`` a path from ``scan_en``
                  to ``scan_out[39]`` across clocks is timed although ``scan_en`` is held at 1, not
                  yet explained (top-19-route).
``electrical``    353 data pins of top-15-route exceed the 320 ps slew limit at SS (worst 460.2 ps)
                  and one output its capacitance limit (signoff-top-03), and the 161 slew buffers
                  of top-16-eco are not routed.
``lvs``           top-15-route has 4 shorts among its router violations (signoff-top-03), and no
                  route has run through since the fixes of top-16-eco and top-17-pdn.
``drc``           The kit's deck finds 8 markers on top-15-route, at the router's M6 and V5
                  violations and beside a 256x32 SRAM (signoff-top-03).
================  ===================================================================================
