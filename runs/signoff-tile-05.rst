signoff-tile-05: the rebuilt tile after its ECO
===============================================

``signoff run signoff/tcu_tile.toml --record`` ran on the tile of tile-10 after ``make tile-eco``
(tile-11-eco) at caf7da8, with the slow clock leaf listed in signoff/pending.
The verdict is SIGNOFF OPEN: 25 checks pass and the one open item is the clock leaf::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 68.779 ps (at most 60), g_lane[0].u_lane.l3_row[0]$_DFF_P_/CLK; 5 of 9366 pins over
  SIGNOFF OPEN tcu_tile (not signed off): 25 passed; open: clocks

=============================  ================  ================
figure                         signoff-tile-04   signoff-tile-05
=============================  ================  ================
setup slack, func, SS          -1.4 ps           +24.4 ps
hold slack, func, FF           +4.1 ps           +4.1 ps
clock insertion, SS            not read          273 ps
clock skew                     not read          62 ps
port register skew, SS         not read          35 ps (at most 50)
worst clock-pin slew, TT       68.8 ps           68.8 ps
IR drop, VDD and VSS           not read          0.43% and 0.38%
power, workload, TT            34.3 mW           34.3 mW
=============================  ================  ================

The ten SLVT swaps of the ECO changed neither hold nor power in sign-off's reading.
The tile's views in build/tile/abstract were written one corner a session from the routed database
before the swaps (clock-tree paths 193 to 262 ps at SS) and have not been written again.
