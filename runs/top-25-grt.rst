top-25-grt: clock gates seated at a register and held there, to global route
============================================================================

top-25 is top-24's placement (``3_place.odb``, a3c86a4) with the tree built again at 56f495c, in
build/top25 at seven threads:

- each spine gate and clone stands at the register nearest its loads' centre, clear of any SRAM on
  that register's side (``clock_spine::seat_of``), instead of at the centre itself;
- the spine's gates are legalised before the tree builder and then held FIRM
  (``clock_spine::hold_gates`` in ``cts_pre.tcl``), so that the legalisation after the tree builder
  does not move them. On top-24 it had moved weight buffer 2's read gate 17.1 um, from
  (196.1, 124.9) um across its macro to (215.1, 124.7) um.

A first start stopped in the tree step on DPL-0033: the tiles' gates were held too, and their own
branch (``clock_tiles::build``) then set one of them on a tap cell. Only the spine's gates are held
now (140 of them).
Tree and global route took 58 min, with no overflow; the flow's view reads -22.8 ps setup and
+8.0 ps hold after its repair.
Weight buffer 2's read gate stays at (195.0, 125.0) um, west of its macro, among its registers.

Flat at global route with signoff-tile-09's tile (``make flat-clock flat-timing FLAT_MODES=func
FLAT_TOP_DB=.../5_1_grt.odb``, estimates from the global routes)::

                            top-24 (global route)     top-25 (global route)
  tiles                     511.0 to 560.9 ps         509.5 to 559.2 ps
  the top's own flops       532.0 to 665.9 ps         525.9 to 648.6 ps
  weight buffer 2 read      575.2 to 669.5 ps         up to 622.3 ps
  every flop (SS)           511.0 to 665.9, 154.9     509.5 to 648.6, 139.1
  func SS setup / hold      -41.0 / -2.8 ps           -27.0 / -0.8 ps

The latest flop is now one register of the collector's result slot 0 (``u_collector.g_slot[0].last_q``,
648.6 ps), behind a gate of four clones at the west end; weight buffer 2's read registers follow at
617.3 to 622.3 ps.
The worst setup path is still ``u_core_reset_sync.u_sync.stage2`` to ``s_wgt_axis_tready``.
top-25 goes on to its detailed route (runs/top-25-route.rst).
