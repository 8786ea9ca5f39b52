signoff-top-08: sign-off's layout checks on top-28 as routed, before the route repair
====================================================================================

top-28-route's detailed route, as the router left it (0 violations) and before the flow's route
repair, was filled and finished (the flow's ``finish`` in a copy of the run folder, tile-16's GDS
merged; build/top then pointed at that copy) and judged by

    signoff run -j 8 signoff/dabke_tcu.toml --only lock,size,structure,placement,macros,grid,routing,
      parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,lvs,goals,bench

so it is no sign-off: drc (most of a top's run), the RTL checks other than the bench (coverage,
mutants, rtl, equiv, crossings) and gatesim were not run.
It took 19 min::

  SIGNOFF FAIL dabke_tcu (not signed off): 17 passed; failed: clocks; open: slack, electrical

clocks failed only on its pending row, under which nothing fails any more, and the row is removed.

=============================  ================  ================
figure                         signoff-top-07    signoff-top-08
=============================  ================  ================
layout                         top-25-route      top-28-route
setup slack, SS                -51.7 ps (18)     -4.1 ps (3)
hold slack, FF                 -14.2 ps (195)    -11.4 ps (26)
pins over 320 ps, SS           227               31
worst data slew, SS            439.8 ps          351.7 ps
worst clock-pin slew, TT       186.7 ps          24.9 ps
port register skew, SS         95.6 ps           26.9 ps
IR drop, VDD and VSS           1.69%, 1.46%      1.69%, 1.46%
power, workload, TT            365.4 mW          365.0 mW
=============================  ================  ================

What passes: clocks (but for the stale pending row), routing, lvs, IR (against the top's 1.9% share,
estimates on the SRAMs' typical views), power, bench (15 of 15, 933.94 MACs per cycle), goals,
grid, structure, placement, macros, parasitics, corners, sdc, constrained, exceptions, size and
lock.

What stays open:

- slack: setup -4.1 ps at SS on three endpoints, from ``u_collector.beat_q[0]`` into
  ``u_collector.g_slot[1].data_q[69]`` and its twin in slot 0; hold -4.5 ps at SS, -5.8 ps at TT and
  -11.4 ps at FF (26 endpoints, 130 ps in all), every one from ``s_wgt_axis_tdata`` into
  ``u_wgt_loader.beat_data_q``; shift the same.
- electrical: 31 pins over the 320 ps slew limit at SS (worst ``_25022_/A``, 351.7 ps).

Both are what the route repair is for; its session on this route reached +1.7 ps setup, +8.0 ps
hold and one slew miss in its own view, and is not routed (runs/top-28-route.rst).
