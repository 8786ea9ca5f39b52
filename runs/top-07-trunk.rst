top-07-trunk: the tiles' clock branch and the depth of the stock tree
=====================================================================

The top's tree of top-05-cts put every flop of the unit between 755 and 1,075 ps (flat, estimate).
Two causes were separated here on the placement of top-03-place, with the flow's view (tile and
SRAMs by their Liberty models, placement parasitics, SS).

The tree builder clocks each tile's root gate like a register of the spine, after seven delay
buffers, and the gate then drives the tile pin over 86 ps of repair buffers.
The eight tile gates are now moved beside their tiles' clock pins, taken off the clock net before
the tree (``PRE_CTS_TCL``), and hung afterwards on a branch of the project's own
(``flow/top/clock_tiles.tcl``): an H-tree of placed buffers from the clock port along the band above
the SRAMs to the spine's centre, to the middle of each pair of columns, and to a buffer halfway
between each column's two tile pins.
A second call of the tree builder for those eight sinks alone stopped on CTS-0065, which is why the
branch is placed by script::

  [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

==============================  =====================  =====================
tiles' branch                   BUFx12, 70 um hops     BUFx16f, 120 um hops
==============================  =====================  =====================
buffer stages to a tile gate    10                     6
delay a stage                   43 to 54 ps            59 to 94 ps
tile pin arrival                497.7 to 499.0 ps      440.4 to 442.0 ps
==============================  =====================  =====================

The stock tree of the spine alone, without the tiles, is still 750 to 1,000 ps deep::

  clock_report:  750 to  800 ps     759
  clock_report:  800 to  850 ps    8079
  clock_report:  850 to  900 ps    3345
  clock_report:  900 to  950 ps    1121

The ungated registers get 27 delay buffers (about 500 ps) ahead of their own tree, because the tree
builder balances them with the deepest gated branch.
That branch is three gates deep (``u_collector.u_gate``, then a gate for each tile's data, then
the capture buffer's entry gates), and each gate below the first drives a subtree that spans the
spine.
The root gates' clock pins arrive at 250 ps (``u_gate_weight``) and 275 ps (``u_collector.u_gate``)
while the registers that launch their enables arrive at about 840 ps, which is the 575 ps that the
enable paths of top-05-cts lost.
A register beside each gate would not change that difference, so the planned RTL change was
replaced by one level of gating: every gate of the top takes the ungated clock, with the AND of its
own enable and the enables of the gates it sat behind.

The branch with its alignment was then run as the whole tree step on a fresh placement (build of
the top with the channel fix, tile views from the routed tile of tile-08, nested gates still in the
RTL).
Six buffers at the branch's root aligned the tiles' registers (pin arrival plus 237 ps, the mean
of the view's clock-tree paths) with the spine's mean::

  clock_tiles built: spine flops mean 837.2 ps; tile pins 492.5 to 494.1 ps, mean 493.3; tile registers mean 730.2 ps
  clock_tiles tiles +6: spine flops mean 837.2 ps; tile pins 594.1 to 595.7 ps, mean 594.9; tile registers mean 831.8 ps
  final | 4 | 275 | 40 | 9 | 3 | +0.0% | -225.653 | -30871.6 | -3246.6 | 72 | u_gate_weight.u_icg/ENA
  final | 1 | 14292 | 0 | +0.7% | 8.006 | 0.000 | u_broadcast.g_weight[0].near_data_q[83]$_DFF_P_/SI

Setup after repair was -225.7 ps at the weight gate's enable, as expected with the nested gates,
and hold took 14,292 buffers, most on scan hops between gated branches.
That database was not routed.
