signoff-tile-04: the rebuilt tile, with buffered scan outputs
=============================================================

The tile was built again from synthesis to GDS with the committed flow (``make tile-final`` at 6
threads, RTL unchanged since 40227a3), so that the scan stitch adds the buffers on ``scan_out[0]`` to
``scan_out[3]`` itself (tile-10 in the table of runs).
Detailed routing ended with no violation after 87 minutes; the whole build took 1 hour 54 minutes.
Hold repair after the tree took 1,413 buffers, and the routed view's clock-tree paths are 193 to
262 ps at SS (tile-08: 194 to 280 ps).

``signoff run signoff/tcu_tile.toml --record`` ran on it at e955413.
Twenty-two checks passed, electrical port buffers and gate-level simulation among them, so their
two rows left signoff/pending::

  FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.001446 ns (at least 0), t0_swap[0]$_SDFF_PN0_/QN to g_lane[2].u_lane.l1_nan[2]$_DFF_P_/D
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 68.779 ps (at most 60), g_lane[0].u_lane.l3_row[0]$_DFF_P_/CLK; 5 of 9366 pins over
  FAIL  electrical   13 of 14 items passed
          fail pending/port_buffers: nothing fails under the pending row tcu_tile:electrical:port_buffers: remove the row
  FAIL  gatesim      20 of 21 items passed
          fail pending/*: nothing fails under the pending row tcu_tile:gatesim: remove the row
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed

=============================  ================  ================
figure                         signoff-tile-03   signoff-tile-04
=============================  ================  ================
setup slack, func, SS          +22.9 ps          -1.4 ps
hold slack                     +5.8 ps           +4.1 ps
worst clock-pin slew, TT       under 60 ps       68.8 ps
scan outputs buffered          no                yes
gate-level simulation          1 of 20 fails     passes
tile power, workload, TT       34.3 mW           34.3 mW
cells placed                   58,868            as built
=============================  ================  ================

Both misses come from this build's placement and tree, not from a change of RTL or constraints.
The slow clock edge is on one leaf net of lane 0's third stage, whose buffer drives nine flops spread
over 51 um.
Both are mended by ``make tile-eco`` on the routed database (tile-11-eco).
