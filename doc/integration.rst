Dabke-TCU integration
=====================

``dabke_tcu`` is a 2:4-sparse FP8 tensor unit for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
It multiplies blocks of 32 E4M3 activations by compressed 2:4 weight blocks, applies both E8M0 block
scales and returns FP32 rows, with a peak of 1,024 dense-equivalent MACs per cycle.
It is a hardened block of 670.68 x 335.34 um (224,906 um2, top-28-route) that holds eight hardened
tiles ``tcu_tile`` of 153.90 x 102.60 um (15,790 um2, tile-15-slew) and twelve SRAM macros, with every
signal port on its west edge.

The function of each port and register is specified in :doc:`interface`, and the floorplan and
clocking in :doc:`spec`.

Status
------

The state of sign-off at each level, the runs behind it and the state of the hand-off views are kept
in the README (Targets), and the open items in signoff/pending.

Outline and layers
------------------

Four tiles stand above a central spine and four mirrored copies (MX) below it, with their pin edges
facing the spine, which holds the SRAMs and the shared logic.

==========================  ==================================================================
item                        value
==========================  ==================================================================
die of ``dabke_tcu``        670.68 x 335.34 um, 2:1, spine 130.14 um (top-28-route)
die of ``tcu_tile``         153.90 x 102.60 um, 1.5:1 (tile-15-slew)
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

The latest flat figures, with the tile of signoff-tile-10, are these:

=======================================  ======================  ======================  ===============
figure                                   SS                      FF                      run
=======================================  ======================  ======================  ===============
every flop of the unit, routed           486.1 to 556.7 ps       348.2 to 411.8 ps       top-28-route
spread, routed                           70.6 ps                 63.7 ps                 top-28-route
the tiles' flops, routed                 486.1 to 556.4 ps       348.5 to 411.8 ps       top-28-route
the top's own flops, routed              493.2 to 556.7 ps       348.2 to 409.4 ps       top-28-route
every flop at global route (estimate)    503.4 to 589.4 ps       357.8 to 429.5 ps       top-28-route
spread at global route (estimate)        86.0 ps                 71.7 ps                 top-28-route
tile pin to its registers, mean          181.2 ps                130.0 ps                signoff-tile-10
tile port register skew                  18.4 ps                 not measured            signoff-tile-10
=======================================  ======================  ======================  ===============

The routed figures are from the top's own extraction before its route repair.
Every flop lies inside the window at both corners, and the tiles of the western column see the clock
about 25 ps after those of the eastern one.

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
The synchronizers and the unit reset registers have no asynchronous clear, so at power-up, with both
resets low, ``s_act_axis_tready``, ``s_wgt_axis_tready`` and ``m_res_axis_tvalid`` are undefined up to
edge e+1, e being the first ``clk`` edge, and ``reg_ack`` up to the second ``reg_clk`` edge.
The fabric takes and offers no beat, and the host raises no ``reg_req``, until then.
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
``tcu_tile``   0.5%   0.47%           0.45%           signoff-tile-10, on tile-16-rebuild
``dabke_tcu``  1.9%   1.69%           1.46%           signoff-top-08, on top-28-route before its
                                                      route repair (estimates)
=============  =====  ==============  ==============  =============================================

The top's figures rest on the SRAMs' typical-only view and on the SRAM powers that its sign-off
configuration sets (5 mW for each 256x128 macro and 2 mW for each 256x32).
top-19-route dropped 2.60% on VDD at two row ends beside macros, fed from one end over up to 9.4 um
of rail (pir-top19), so from top-21 on a strap of each supply stands about 1 um inside every row end
whose last stack of that net lies over 2.7 um away (doc/spec.rst, Power grid).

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

The top's abstract and each of its timing views hold 948 pins and 1,572 arc sets, and its netlist
53,409 cells with 8 tiles and 12 SRAMs (handoff-02, on top-19-route).
No integrating flow has used the views, and they have not been compared against flat timing of the
unit.

Tile abstract
~~~~~~~~~~~~~

The tile's views are written in the same way.
Every tile port is registered next to its pin, and its ports have 600 ps of input and output delay in
``func`` and 4,000 ps in ``shift``, with a minimum of 0, counted from the tile's mean clock arrival.
A tile blocks M1 to M6 over its outline, so the top crosses it on M7 to M9 only.
The abstract and each timing view of tile-15-slew hold 511 pins, and its views 888 arc sets
(handoff-03).

Scan
----

The flow replaces every flop with an ``SDFH`` scan flop and stitches the chains by placement.
No chain mixes clock domains or ends on a synchronizer's first stage.
``SDFH`` has only ``QN``, which drives the next ``SI``, so the data inverts at every stage of a chain.
Every ``scan_out`` bit is gated by ``scan_en`` and reads 0 outside shift.

================  =========================  ===========  ====================================
scan bits         chain                      clock        length
================  =========================  ===========  ====================================
4t + k (0 to 31)  chain k of tile t          ``clk``      2,341 or 2,342 flops, 9,366 a tile
                                                          (tile-15-slew)
32 to 38          the top's own chains       ``clk``      about 1,904 flops each (top-03-place)
39                the top's register port    ``reg_clk``  64 flops (top-03-place)
================  =========================  ===========  ====================================

``make scan-shift-tile`` and ``make scan-shift-top`` shift every scan flop of the tile and of the
unit through its chain.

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
sign-off workload      365.0 mW, whole unit                                         signoff-top-08
                       (estimate)
sign-off workload      30.8 mW, one tile                                            signoff-tile-10
=====================  ===========================  ================  ============  ====================

The three workloads of power-01 were measured by ``make power-ratios`` on the finished netlist and
extraction of top-19-route with the tile of tile-13-rebuild, against limits of 15% for idle and 40%
for two tiles.
The full load splits into 42.02 mW for the top and 294.18 mW for the tiles.
signoff-top-02 had measured 374.91 mW, 3.3% and 31.5% on top-11-route with tile-10.
Sign-off's figure of signoff-top-08 is on top-28-route before its route repair, and that of
signoff-tile-10 on tile-16-rebuild.
``make power-ratios`` measures the final netlists that ``make signoff`` leaves, and
``signoff run signoff/dabke_tcu.toml`` gives sign-off's figure of the unit.
