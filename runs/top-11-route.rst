top-11-route: detailed routing of the top of top-09
===================================================

The global route of top-09 (``5_1_grt.odb``: no overflow, -238.7 ps setup and -76.4 ps hold in its
report; RTL 238a0ac) was routed in detail with the flow's ``detail_route.tcl``, alone on the machine.

First run, 11 threads: killed for memory
----------------------------------------
The router's optimization iterations converged, and its ninth iteration, the first on stubborn
tiles, grew from 21 GB to 49 GB in 12 minutes and was killed by the kernel after 2 h 05 min::

  [INFO DRT-0199]   Number of violations = 29350.     (iteration 0, 24 min, peak 23.5 GB)
  [INFO DRT-0199]   Number of violations = 4475.      (iteration 1, 32 min, peak 25.7 GB)
  [INFO DRT-0199]   Number of violations = 3560.      (iteration 2, 21 min)
  [INFO DRT-0199]   Number of violations = 387.       (iteration 3, 14 min)
  [INFO DRT-0199]   Number of violations = 134.       (iteration 4, 8 min)
  [INFO DRT-0199]   Number of violations = 65.        (iteration 5, 6 min)
  [INFO DRT-0199]   Number of violations = 57.        (iterations 6 and 7, guides tiles, 2 min each)
  [INFO DRT-0195] Start 8th stubborn tiles iteration.
      Completing 40% with 57 violations.
      elapsed time = 00:12:20, memory = 45025.91 (MB).
  Command terminated by signal 9
  Out of memory: Killed process 1008 (openroad.bin) total-vm:50000228kB, anon-rss:48982972kB

No database was written.
The report of iteration 5 (``5_route_drc.rpt-5.rpt``) lists 65 violations: 39 metal spacing, 24
shorts and 2 rechecks.
Two kinds stand out: M3 stubs of signal nets against VSS rails (about 10 nm boxes), and M4 wires of
the SRAMs' bit-0 outputs (``macro_low[0]``, ``macro_high[0]``, ``macro_out[0]``) against the tiles'
obstruction at y = 107.46 um, where the first SRAM pin lies next to the tile's lower edge.
Those two kinds need a change of the floorplan or of the pin access, not more iterations.

Second run, 14 threads, to iteration 7
--------------------------------------
The same database was routed again with ``DETAILED_ROUTE_END_ITERATION = 7``, so that the router
stops before the stubborn-tiles iterations and writes its database with the violations left.

It ran 2 h 00 min and ended with 57 violations (iteration 7), as in the first run.
Fill, the final report and the GDS followed (``6_finish.rpt``: setup -209.56 ps, TNS -3,206 ps).
The picture runs/dabke_tcu_routed.png is this GDS; the M8 and M9 straps over the bumps cover the
whole die in it, so it shows the grid rather than the cells.
The sign-off of this layout is runs/signoff-top-01.rst.
