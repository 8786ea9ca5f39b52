top-09-cts: the top on one level of clock gating, with the tiles' own branch
============================================================================

The top was built again from synthesis at 238a0ac, where every gate of the top takes the ungated
clock, with the flow of e955413: the tile columns on place_macro's 48 nm grid (every channel 9.972
um) and the tiles' clock branch of top-07-trunk.
The tile views are those of the routed tile of tile-08, written one corner a session from its final
database (clock-tree paths 194 to 280 ps at SS).
Placement passed the flow checks; the placement report read -47.8 ps (-171.1 ps for top-03-place in
the same report).

The stock tree of the spine is 705 ps deep in the flow's view, against 837 ps with nested gates.
Its ungated registers still get 17 delay buffers, because the tree builder treats the 105 gates as
macro sinks, clusters them four at a time over up to 320 um, and balances them with their
subtrees (average sink wire 532 um on that net).
The tiles' branch reached the pins at 521 ps, so three buffers went ahead of the stock tree::

  clock_tiles built: spine flops mean 705.7 ps; tile pins 520.2 to 521.9 ps, mean 521.1; tile registers mean 758.0 ps
  clock_tiles spine +3: spine flops mean 758.6 ps; tile pins 520.2 to 521.9 ps, mean 521.1; tile registers mean 758.0 ps
  0*    | -546.750 | 180 | clone_1_u_gate_weight.u_icg/ENA
  final |  -87.505 |   8 | u_collector.u_out_gate.u_icg/ENA
  final | 6453 hold buffers | +8.001

Flat timing over the expanded tiles (``make flat-timing flat-clock`` with this tree and the rebuilt
tile's final database, placement parasitics at both levels, so estimates):

================================  ==================  ==================
figure (estimates)                top-05-cts          top-09-cts
================================  ==================  ==================
gate levels in the top            up to 3             1
hold buffers after the tree       9,917               6,453
setup WNS, flow view              -193 ps             -87.5 ps
setup WNS, flat, func, SS         -317.5 ps           -145.9 ps
setup TNS, flat, func, SS         -11.1 ns            -1.6 ns
hold WNS, flat, func, SS          -101.2 ps           +2.3 ps
hold WNS, flat, func, FF          -87.0 ps            -31.3 ps
insertion, every flop, SS         755 to 1,075 ps     680 to 886 ps
skew, every flop, SS              319 ps              206 ps
================================  ==================  ==================

The worst setup paths run from ``m_res_axis_tready``, whose 450 ps budget counts from the mean
arrival, to the enables of the collector's output and skid gates, whose clock pins arrive about
290 ps ahead of the mean.
Those two enables depend on the port in the same cycle, so no layout change removes the miss.
The next RTL change, which this report calls for, gates the output and skid registers with an enable
that does not depend on ``m_res_axis_tready`` and moves the port onto their data inputs, as a hold
multiplexer.
The worst flat hold paths enter the tiles' weight registers from the broadcast at the fast corner.

Global routing ended with no overflow (M2 21.5%, M6 24.3%, M7 8.2%), and ``repair_design`` added
2,979 buffers on 1,620 nets for 1,628 slew misses.
``repair_timing`` on the global-route parasitics started at -307.5 ps and stopped at -207.5 ps, with
135 endpoints led by the skid gate's enable::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 2500 endpoints with hold violations.

Hold repair on the global-route parasitics then found 2,500 endpoints, led by the collector's
capture of tile 1's results at -119.9 ps::

  0    | -119.896 | -23181.5 | u_collector.g_tile[1].data_q[97]$_DFF_P_/D
  1640 | -119.896 |  -7329.8 | u_collector.g_tile[1].data_q[97]$_DFF_P_/D

It resized cells for 100 minutes, inserted six buffers and stopped at -76.4 ps::

  final | 0 | 6 | 0 | +0.2% | -76.400 | -3600.178 | u_collector.g_tile[1].data_q[37]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The step took three hours in all and wrote ``5_1_grt.odb``, whose report reads -238.7 ps of setup and
-10.6 ns of TNS.
Detailed routing started from it at the end of the session (776 violations at 10% of the first
iteration) and was stopped with the session, so the top has no GDS yet.
The tiles' branch was aligned on placement parasitics, and the worst hold paths all cross a tile
boundary, so the alignment should be repeated on the global route's parasitics before hold repair.
