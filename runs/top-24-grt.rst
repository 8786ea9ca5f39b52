top-24-grt: 20 um weight channels and gates split at their SRAMs, to global route
================================================================================

top-24 is the top built again from its synthesis (the same netlist as top-21's, checksum equal) at
a3c86a4, in build/top24 at six threads, on the views of tile-15-slew:

- both weight buffer channels 20 um wide instead of 12 um (``flow/top/floorplan.py``), since the
  western one held 30.3% of its area in cells on top-21's route against 17.5% in the eastern one,
  and took every router violation and global-route overflow of the route repair's passes on top-21
  (runs/top-21-eco.rst);
- a clock gate whose registers stand on both sides of an SRAM split at the macro before the spread
  rule (``clock_spine::sides_of_macros``): 35 gate clones on top-24's placement against 28;
- the route repair's lone slow-pin buffer at the point nearest halfway to its driver that lies off
  every macro (``eco_repair.tcl``, not run yet).

Synthesis to global route took 78 min, global route with its repairs 50 min of it, with no overflow.
It was not routed in detail.

Placement
---------

Cell area in the two channels at placement (``3_place.odb``)::

                               top-23 (12 um)      top-24 (20 um)
  channel, weight 1 and 2      376.3 um2, 24.4%    483.6 um2, 18.8%
  channel, weight 3 and 4      196.4 um2, 12.7%    204.8 um2,  8.0%

Clock arrivals
--------------

Flat at global route with signoff-tile-09's tile (``make flat-clock flat-timing FLAT_MODES=func
FLAT_TOP_DB=.../5_1_grt.odb``, estimates from the global routes)::

                            top-23 (global route)     top-24 (global route)
  tiles 0 and 1             518.0 to 562.9 ps         511.7 to 556.6 ps
  tiles 2 and 3             531.4 to 576.1 ps         515.9 to 560.9 ps
  tiles 4 to 7              511.9 to 557.5 ps         511.0 to 556.7 ps
  the top's own flops       557.9 to 679.1 ps         532.0 to 665.9 ps
  every flop (SS)           511.9 to 679.1, 167.2     511.0 to 665.9, 154.9
  every flop (FF)           365.4 to 524.9, 159.4     364.0 to 495.2, 131.2
  func SS setup / hold      -56.2 / -3.7 ps           -41.0 / -2.8 ps
  func FF setup / hold      (not read) / -11.9 ps     +112.7 / -3.2 ps
  flow's own view           -69.7 / +8.0 ps           -20.4 / +8.0 ps

Every tile now lies within 5 ps of the others.
By gate, from the flow's view of the same global route (a scratch script over ``5_1_grt.odb``)::

  gate                                   top-23                      top-24
  bank 1 read                            288 flops, 623.0 to 681.4   160 flops 556.7 to 560.7,
                                                                     128 flops 556.3 to 560.0
  broadcast root, clone 1                108 flops, 610.5 to 670.1   split in four: 546.3 to 561.7
  weight buffer 2 read                   128 flops, 577.5 to 662.4   128 flops, 575.2 to 669.5

Only weight buffer 2's read gate is left outside the window.
It was seated at its registers' centre, (196.1, 124.9) um, 1.2 um from its macro's west edge; after
the tree builder the flow's legalisation moved it 17.1 um, to (215.1, 124.7) um east of the macro,
and its tree crosses the macro to reach the registers in the channel west of it.
The worst setup path at SS is ``u_core_reset_sync.u_sync.stage2`` to ``s_wgt_axis_tready``
(-41.0 ps), and ``scan_in[24]`` into tile 6 has improved to -13.8 ps; the FF hold misses are the
collector's result registers from the tiles (-3.2 ps).

That move is what top-25 mends (runs/top-25-grt.rst); top-24 is not routed in detail.
