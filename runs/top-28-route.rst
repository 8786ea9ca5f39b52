top-28-route: the top rebuilt on the mended reset RTL
====================================================

The build folder was empty, so top-28 was built from synthesis at cd1b2b3 on signoff-tile-10's tile
(``make NUM_CORES=12 top-route``).
It is the first top on the RTL in which each tile's root gate opens from the edge on which the tile's
input register takes the reset, and in which the ten unit reset registers and the tile reset root are
eleven flops (``make reset-registers`` on its ``1_2_yosys.v``: 11 flops on ``core_reset_n``, 4
behind ``tile_reset_root_q``).
Two flow changes ride on it: the project's clock nets take twice the minimum spacing on M5 to M7 only
(a31af82), and the repair after global routing fixes slew with a 20% margin (cd1b2b3).

Stages at twelve threads: synthesis 28 s, global placement 12 min 27 s, tree 4 min 49 s (49 clones,
154 gates held, tile pins 383.0 to 384.8 ps, 2,899 hold buffers), global route with its repairs
58 min 55 s, no overflow.
The slew repair with its margin inserted about 1,800 buffers, and the timing repair 24 buffers and
774 hold buffers; the flow's view then read +0.3 ps setup and +8.0 ps hold.
grt_post found 101 slew misses after the timing repair and repaired them again.

Flat at global route with signoff-tile-10's tile (``make flat-clock flat-timing FLAT_MODES=func
FLAT_TOP_DB=.../5_1_grt.odb``, estimates from the global routes)::

                            top-27 (global route)     top-28 (global route)
  tiles                     513.1 to 561.6 ps         503.4 to 558.3 ps
  the top's own flops       535.5 to 588.7 ps         533.2 to 589.4 ps
  every flop (SS)           513.1 to 588.7, 75.5      503.4 to 589.4, 86.0
  every flop (FF)           365.6 to 418.9, 53.3      357.8 to 429.5, 71.7
  func SS setup / hold      -36.3 / +5.6 ps           -22.8 / -18.4 ps
  func FF setup / hold      +120.8 / -4.6 ps          +142.0 / -9.6 ps

The clock window holds at both corners.
The setup misses at SS are the outputs ``m_res_axis_tvalid`` (-22.8 ps), ``s_wgt_axis_tready``
(-11.9 ps) and ``s_act_axis_tready`` (-10.0 ps), each an AND with the core reset synchronizer's
output, as on top-27.
The hold misses are eight input registers of the weight loader at SS (down to -18.4 ps, from
``s_wgt_axis_tdata``) and 20 at FF (down to -9.6 ps), which the flow's own view had repaired to
+8.0 ps.
All of them rest on the global route's estimates, which the route repair reads again from the
route's extraction.
