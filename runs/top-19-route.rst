top-19-route: the top on the new grid, with its clock aligned after routing
=============================================================================

The top was built again from synthesis at 1b25226 on tile-13-rebuild's views (the tree at 0f4c45c,
the route repair at 91c4217), with the rail stacks of top-17-pdn, the route repair's net selection
(40a536a) and three changes that top-18-route called for.

* The tile's timing view gives each data input's setup and hold as a scalar, which holds only near the
  slew of the tile's own constraints. In top-18-route a BUFx3 drove a tile's scan input through about
  400 um of wire (70.2 fF, 272.7 ps at the pin), the top's view read the scalar setup, and flat timing
  read 514 ps through the tile's first buffer, a setup miss of 97.5 ps. Each data input of the view now
  carries a max_transition of 80 ps (``flow/tile/view_slew.tcl``), so the top's repair keeps the slew
  there.
* The broadcast's root gate kept registers over 144 by 53 um, and its far leaf arrived 85 ps after the
  spine's other registers once routed. Gates are now cloned above 100 um of spread
  (``CLOCK_GATE_SPREAD``), 21 clones in this run.
* The spine's gates were padded to the latest gate. Here the latest was u_gate_weight's fourth clone,
  whose branch has three buffer levels, at 570.1 ps, and the spine's flops came to a mean of 584.8 ps
  with the tiles padded behind them (first tree, stopped). The target is now the 90th percentile, and
  each gate above it first takes its clock from its tap's input.

Tree and global route
---------------------

::

  clock_spine align_gates: 130 gates, means 413.2 to 570.1 ps, target 521.0 ps
  clock_spine hoist: u_gate_weight.u_icg_clone_4 from clk_spine_tap_16, mean 570.1 ps against 521.0 ps
  clock_spine align_gates: after hoisting, means 413.2 to 557.2 ps
  clock_tiles spine +1: spine flops mean 550.6 ps; tile pins 380.1 to 381.8 ps, mean 380.9; tile registers mean 546.4 ps

The tree's repair inserted 5,558 hold buffers.
Global routing within M7 ended with no overflow after its first round of extra iterations (5 min 48 s
of routing, 46 min with the repair, against 68 min in top-18-route), at 67% utilization.
The flow's view after its repair: setup +0.5 ps, hold +1.9 ps.

Flat over the unit with the top's global routes (estimate) and signoff-tile-07's tiles::

  clk: 88289 flops, min 509.1 ps, mean 537.3 ps, max 632.3 ps, spread 123.3 ps   (SS)
    tiles 0 to 3 532.3 to 563.2 ps, tiles 4 to 7 509.1 to 539.5 ps
    latest 632.3 u_broadcast.root_data_q[182]
  clk: 88289 flops, min 362.6 ps, mean 388.7 ps, max 467.0 ps, spread 104.4 ps   (FF)
  func SS setup +1.5 ps, hold +7.2 ps; func FF setup +148.4 ps, hold +0.8 ps

The scan input's setup miss is gone at this stage.
The clock still misses on two counts, which the route repair takes up (``flow/top/eco_clock.tcl``):
the western tiles arrive 23 ps after the eastern ones, and the gate branches' means spread from
521.3 to 606.5 ps (u_broadcast.u_root_gate.u_icg_clone_1 and g_bank[1]'s read gate the latest).

Detailed route
--------------

The detailed route to iteration 7 took 2 h 7 min at eight threads (26.1 GB)::

  [INFO DRT-0199]   Number of violations = 22463.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 2692.    (iteration 1)
  [INFO DRT-0199]   Number of violations = 1757.    (iteration 2)
  [INFO DRT-0199]   Number of violations = 237.     (iteration 3)
  [INFO DRT-0199]   Number of violations = 144.     (iteration 4)
  [INFO DRT-0199]   Number of violations = 93.      (iteration 5)
  [INFO DRT-0199]   Number of violations = 75.      (iteration 6)
  [INFO DRT-0199]   Number of violations = 65.      (iteration 7)

None of the 65 touches the supply: the rail stacks of top-17-pdn removed the M3 class that made 45 of
top-18-route's 47.
They are signal shorts and spacings in two places: 50 at (180.2 to 181.6, 187.7 to 189.1) um in the
spine above the weight buffer's west SRAMs, on M2 to M6, and 15 at (338.6 to 341.8, 123.7 to 145.7) um
beside bank 1's scale macro, where top-18-route also left one.

Flat over the unit with the routed top's extraction (OpenRCX, the platform's rules, before the route
repair) and signoff-tile-07's tiles::

  clk: 88289 flops, min 484.4 ps, mean 555.2 ps, max 659.1 ps, spread 174.6 ps   (SS)
    tiles 0 to 3 546.7 to 583.4 ps, tiles 4 to 7 530.6 to 570.5 ps
    latest  659.1 u_broadcast.root_data_q[182]
    earliest 484.4 u_core_reset_sync.u_sync.stage2
  func SS setup -101.1 ps (m_res_axis_tready into u_collector.out_data_q[24]), hold -13.4 ps

Every tile's flops arrive within 600 ps again (530.6 to 583.4 ps), and the misses are the top's own
branches, as in top-18-route.
The broadcast's root gate, now cloned, is still the latest: its first clone arrives 627.8 ps on average
in the flow's extracted view, 76 ps after the tiles' registers, and its buffers' wires into the bank
SRAMs' channels took 78.5 ps for one leaf at global route already.

Route repair
------------

The route repair read the extraction (setup -72.8 ps, hold -37.3 ps, 286 slew misses in the flow's
view) and aligned the clock first (``eco_clock.tcl``)::

  eco_clock: tile registers mean 551.9 ps; 130 gate branches, means 490.0 to 627.8 ps
  eco_clock: u_broadcast.u_root_gate.u_icg_clone_1 at 627.8 ps up to clk_spine_node_4_4_net, 59.3 ps of 80.0 ps late
  eco_clock: u_collector.g_tile\[5\].g_hop.u_hop_gate.u_icg at 592.5 ps left 48.0 ps late
  eco_clock: 19 pads removed, 117 added, 3 gates one level up

The eastern tiles' gates took one or two pads, and eight gate branches stayed 16 to 48 ps late because
one level up gained more than their lateness; the alignment now pads back such an overshoot
(cd7a25f), which this run did not have.
After the clock, the repair reached +3.2 ps setup and +8.0 ps hold in its own view (the changed nets
estimated), with 145 slew misses left, and marked 3,875 nets to route again, most of them for 1,859
pins with a wire cut at a gcell edge.
Routing those nets again took about 1 h 40 min at eight threads, nearly a full route::

  [INFO DRT-0199]   Number of violations = 11507.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 1329.    (iteration 1)
  [INFO DRT-0199]   Number of violations = 1209.    (iteration 2)
  [INFO DRT-0199]   Number of violations = 27.      (iteration 3)
  [INFO DRT-0199]   Number of violations = 1.       (iteration 7)

The last violation is an M4 spacing at (338.60, 145.68) um between the upper scale macro's pin
``macro_scale_out[0]`` and the lower one's obstruction, where the two macros stand edge to edge; the
floorplan now leaves four rows between them (8fa2f99, not yet in a run).

Finished (fill, the flow's extraction, GDS merge with the tile) and checked flat with signoff-tile-07's
tiles::

  clk: 88289 flops, min 508.9 ps, mean 558.7 ps, max 678.6 ps, spread 169.8 ps   (SS)
    tiles 538.4 to 585.5 ps
    latest  678.6 u_wgt_buffer.g_macro[2].read_data_q[69]
    earliest 508.9 u_broadcast.root_row_q[2]
  func SS setup -89.0 ps (TNS -6.47 ns), hold -9.5 ps
  clk: 88289 flops, min 360.8 ps, mean 407.2 ps, max 492.5 ps, spread 131.7 ps   (FF)
  func FF setup +49.5 ps, hold -37.3 ps (TNS -6.99 ns)
  shift SS setup -7961.8 ps (scan_en to scan_out[39], across clocks), hold -10.2 ps

The shift figure is a path from ``scan_en`` through the scan output gate to ``scan_out[39]`` on
``reg_clk``, although the shift constraints hold ``scan_en`` at 1 by case analysis; why the flat
session times it has not been read yet.

The tiles' gates came within 47 ps of each other (538.4 to 585.5 ps, 53 ps before), and the tiles
stay inside 600 ps.
The gate branches did not land where the repair's view put them, because the nets that it changed
kept their old parasitics in that view: the broadcast root's clone, moved two levels up for 59.3 ps,
came 50 ps before the tiles instead of on them, and the weight buffer's macro-2 read branch, which
also took one of the repair's slow-pin buffers (``eco_clock_4``, 11 clock pins), came 100 ps after.
A second alignment on the repaired route's own extraction is the next step.
The flow's final report reads setup -83.7 ps, from ``m_res_axis_tready`` (450 ps of input budget)
into the collector's 256 output registers, hold -37.3 ps and slew up to 570.4 ps on the collector's
hop registers; the result stream's ready fans out across the spine within 550 ps, which a register
slice would cut.

The project's own checks on the finished databases::

  scan shift: tile 9,366 of 9,366 flops, top with eight tiles 88,353 of 88,353: SCAN SHIFT PASS
  four-state: top RTL, tile netlist, top with the tile netlist: FOUR STATE PASS
  SRAM ENABLE PASS
  SLVT: tile 8.3% of 57,985 logic cells, top 8.1% of 53,389
  gated: tile 99.6%, top 98.8% (13,266 of 13,425), unit 99.8%
  tile floorplan check passed
  bist-gate on 6_final.v: BIST GATE PASS (done 5,145 cycles after the start), a stuck bit in macro 7
  reported as macro 7 alone

=============================================  ==================  ==================
figure (SS, flat, routed and extracted)        top-18-route        top-19-route
=============================================  ==================  ==================
tiles' flops                                   526.1 to 591.6 ps   530.6 to 583.4 ps
every flop of the unit                         514.4 to 668.1 ps   484.4 to 659.1 ps
spread                                         153.7 ps            174.6 ps
latest flops                                   broadcast root      broadcast root
func setup at SS, before repair                -97.5 ps            -101.1 ps
router violations after iteration 7            47 (45 at supply)   65 (none at supply)
every flop after the route repair              not run             508.9 to 678.6 ps
spread after the route repair                  not run             169.8 ps
router violations after the route repair       not run             1
global route                                   68 min              46 min
=============================================  ==================  ==================

Not run on this layout: sign-off (lvs, drc, IR and the rest).

The picture (runs/dabke_tcu_routed.png) is the finished top, drawn from its GDS up to M6.
