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

Detailed route
--------------

The global route was routed in detail at twelve threads, alone on the machine::

  iteration        0       1      2      3    4    5    6    7
  top-27           24,702  2,562  1,507  76   17   16   16   0
  top-28           24,313  2,399  1,379  32   15   15   0
  top-27 (min)     36      53     24     12   35   30   18   7
  top-28 (min)     24      45     18     10   6    3    4

0 violations after iteration 6, 1 h 54 min in all (1 h 50 min in the router), 22.4 GB at its
peak (top-27: 3 h 42 min, 29.9 GB).
The spacing rule on M5 to M7 only took the stubborn iterations 4 to 6 from 83 min to 13 min.

Flat over the unit on the route's own extraction (OpenRCX, ``5_2_route_raw.spef``, before any
repair), with signoff-tile-10's tile (``make flat-clock flat-timing FLAT_TOP_DB=.../5_2_route_raw.odb
FLAT_TOP_SPEF_IN=.../5_2_route_raw.spef``)::

                              top-27-route            top-28-route
  tiles                       488.7 to 549.0 ps       486.1 to 556.4 ps
  the top's own flops         494.0 to 565.5 ps       493.2 to 556.7 ps
  every flop (SS)             488.7 to 565.5, 76.7    486.1 to 556.7, 70.6
  every flop (FF)             351.8 to 405.7, 53.9    348.2 to 411.8, 63.7
  func SS setup / hold        +9.2 / +4.2 ps          -4.1 / -16.5 ps
  func FF setup / hold        +158.0 / -5.8 ps        +161.9 / -12.5 ps

The window holds at both corners, 43.3 ps inside the 600 ps limit at SS.
The latest flop is the broadcast's weight register ``g_weight[0].far_valid_q`` (556.7 ps) and the
earliest the tiles of the eastern column, 6 and 7 (486.1 ps); those of the western column, 0 and 1,
come 25 ps after them.
Setup misses at SS on two bits of the collector's result slots (``g_slot[0]`` and ``g_slot[1]``
``data_q[69]``, -4.1 ps).
Hold misses on the weight loader's input registers: 11 endpoints at SS (down to -16.5 ps, 82.6 ps in
all) and 20 at FF (down to -12.5 ps).
Their paths start at ``s_wgt_axis_tdata``, whose reference register in the flat session is a tile
flop (446.4 ps on the early clock at SS), while the loader's registers see the clock at 545.3 ps.
The flow's own view, with the tiles as their timing views, reads -8.2 ps hold on the same route.

Route repair session
--------------------

The route repair's session (eco_repair.tcl, ``make .../5_2_route_eco.odb``) first stopped in
eco_clock.tcl on a gate whose climb up the spine's tree reached the net that the clock port drives
(``[clock_tiles::driver ...]`` returned nothing); the climb now stops there.
Run again, it read 31 slew misses before the repair (top-25-route: 227 at sign-off), so the slew
margin after global routing did what it was for.
It removed 161 pads, added 32 and moved 54 gates one level up the spine's tree to align the gate
branches (means 497.1 to 554.4 ps) to the tiles' mean of 505.1 ps, added 344 slew buffers and 3,488
hold buffers, and ended at +1.7 ps setup and +8.0 ps hold in its view with one slew miss.
Its global route of the 11,365 nets that it changed has no overflow.
The result is not routed: the route of that many nets took about 1 h 50 min on earlier tops, which
did not fit in the session.
