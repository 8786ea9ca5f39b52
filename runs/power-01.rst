power-01: power of the three workloads on top-18-route and top-19-route
========================================================================

``make power-ratios`` ran at 1b25226 on the routed netlist and extraction of top-18-route (not
repaired, not final) with the signed-off tile of tile-13-rebuild in every tile, at TT (0.7 V, 25 C).
The top is simulated at gate level with the tiles' RTL, each tile's recorder logs its ports, and each
tile's netlist is replayed from that log, so every tile is measured at gate level with its own
activity.
The SRAMs' figures rest on their typical-only view and are estimates.
The run took about 15 minutes at four jobs.

::

  full load: WINDOW 1728500 3776500 ps, 2048 cycles from cycle 1729
  workload            top mW  tiles mW   unit mW  leakage mW  busiest tile mW  SRAMs mW
  full load            40.69    294.18    334.86       1.019            36.79     34.30
  idle                  4.09     23.51     27.60       1.389             2.94      1.55
  two tiles busy       26.52     91.16    117.68       1.282            36.77     33.92
  PASS idle: 8.2% of full load, limit 15%
  PASS two_tiles (TILE_ENABLE 0x03): 35.1% of full load, limit 40%

=============================  ==================  ==================
figure (TT, standard cells)    signoff-top-02      power-01            power-01
=============================  ==================  ==================  ==================
netlists                       top-11-route,       top-18-route,       top-19-route,
                               tile-10             tile-13-rebuild     tile-13-rebuild
full load, unit                374.91 mW           334.86 mW           336.20 mW
idle, share of full load       3.3%                8.2%                8.1%
two tiles busy, share          31.5%               35.1%               35.0%
=============================  ==================  ==================  ==================

The idle share rose because the full load fell by 40 mW while the idle power rose by 15 mW, 23.51 mW
of it in the eight tiles (2.94 mW each).
Which nets carry the tiles' idle power has not been read from the reports.

The same target then ran on the finished top of top-19-route (after its route repair, 91c4217) with
the same tile::

  workload            top mW  tiles mW   unit mW  leakage mW  busiest tile mW  SRAMs mW
  full load            42.02    294.18    336.20       1.025            36.79     34.30
  idle                  3.87     23.51     27.38       1.399             2.94      1.55
  two tiles busy       26.45     91.16    117.61       1.290            36.77     33.92
  PASS idle: 8.1% of full load, limit 15%
  PASS two_tiles (TILE_ENABLE 0x03): 35.0% of full load, limit 40%

The tiles' figures are the same in both runs, since both replay the same tile netlist from the same
workloads.
