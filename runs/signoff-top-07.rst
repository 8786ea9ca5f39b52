signoff-top-07: sign-off's layout checks on top-25 as routed, before the route repair
=====================================================================================

top-25-route's detailed route, as the router left it (0 violations) and before the flow's route
repair, was filled and finished (the flow's ``finish`` in build/top25, tile-15's GDS merged; build/top
then pointed at build/top25) and judged at 4c1f987 by

    signoff run -j 8 signoff/dabke_tcu.toml --only lock,size,structure,placement,macros,grid,routing,
      parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,lvs,goals

so it is no sign-off: drc (most of a top's run), the RTL checks (bench, coverage, mutants, rtl,
equiv, crossings) and gatesim were not run.
It took 25 min (the routing check's windows the longest)::

  SIGNOFF FAIL dabke_tcu (not signed off): 14 passed; failed: routing, goals; open: slack, clocks, electrical

routing failed only on its pending row, under which nothing fails any more: top-25's route is clean
of the two M6 spacings of top-21's, and the row is removed.
goals errored on its throughput goal only, because bench was left out of the run; the die-area goal
passed (224,906 um2).

What passes
-----------

- routing (but for the stale pending row), lvs, IR (VDD 1.69% and VSS 1.46% against the top's 1.9%
  share, estimates on the SRAMs' typical views), power (365.4 mW for the workload at TT), grid,
  structure, placement, macros, parasitics, corners, sdc, constrained, exceptions, size and lock.

What fails or stays open
------------------------

::

  OPEN  slack       setup/func/SS -51.7 ps, s_act_axis_tvalid to u_act_loader.u_gate.u_icg/ENA; 18 of 31452
                    hold/func/FF -14.2 ps, u_act_loader.write_data_q[73] to g_bank[0].u_bank.data_q[73]; 195 of 31444
                    hold/shift/FF the same; TT passes
  OPEN  electrical  slew 227 pins over 320 ps at SS (u_act_loader.beat_data_q[175]/D 439.8 ps), 33 at TT, 12 at FF
  OPEN  clocks      slew/func/TT 186.66 ps (at most 60), u_wgt_buffer.g_macro[2].read_data_q[100]/CLK; 37 of 13427 pins
                    port_skew/func/SS 95.6 ps (at most 50), u_collector.g_slot[0].last_q at 621.7 against 526.1 ps

Against signoff-top-06 (top-21-route as it came): setup -51.7 against -26.7 ps, hold at FF -14.2
against -20.0 ps (195 endpoints against 338), hold at TT passes (-12.1 ps), data slew 227 pins
against 239, clock-pin slew 186.7 ps on 37 pins against 199.1 ps on 10.
The clock misses are the registers that top-26's tree gives clones of their own: the nine of weight
buffer 2's read registers east of their macro, which the side minimum of 16 kept on the western
clone, and result slot 0's ``last_q``, 229 um from the other loads of its clone (runs/top-26-grt.rst).
Slack and slew are what the route repair's timing and slew repair are for; it has not run on this
route.
