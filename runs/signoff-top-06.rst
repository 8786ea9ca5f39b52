signoff-top-06: sign-off's layout checks on top-21 as routed, before the route repair
======================================================================================

top-21-route's detailed route, as the router left it (2 violations) and before the flow's route
repair, was filled and finished (``make finish`` of the flow, 9 min, tile-15's GDS merged) and judged
at 14de2aa by

    signoff run -j 8 signoff/dabke_tcu.toml --only lock,size,structure,placement,macros,grid,routing,
      parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,lvs,goals

so it is no sign-off: drc (most of a top's run), the RTL checks (bench, coverage, mutants, rtl,
equiv, crossings) and gatesim were not run.
It ended at 11:35 (28 min, the routing check's windows the longest)::

  SIGNOFF FAIL dabke_tcu (not signed off): 13 passed; failed: ir, clocks, goals; open: routing, slack, electrical

goals errored on its throughput goal only, because bench was left out of the run; the die-area goal
passed (224,906 um2).
A sign-off run of top-20's raw route (signoff-top-05) was cut off with its machine and left no
result.

What passes
-----------

- ir: VDD 1.70% and VSS 1.46% against the top's 1.9% share, at the workload's power (estimates on
  the SRAMs' typical views); signoff-top-04's top-19 read 2.60% on VDD at two row ends beside macros,
  which the row-end straps of 1546fed now feed. The check failed only on its pending row, which
  nothing fails under any more, and the row is removed.
- lvs, power (365.4 mW for the workload at TT), grid, structure, placement, macros, parasitics,
  corners, sdc, constrained, exceptions, size and lock.

What fails or stays open
------------------------

::

  OPEN  routing     rules/Metal_Spacing/M6: 2, VDD against net35369 and net35449 at (180.900, 188.671) and
                    (180.900, 188.252) um, the router's two violations
  FAIL  clocks      slew/func/TT 199.06 ps (at most 60), u_wgt_buffer.g_macro[2].read_data_q[4]/CLK; 10 of 13427 pins
  OPEN  slack       setup/func/SS -26.7 ps, s_act_axis_tvalid to u_act_loader.index_q[4]; 11 of 31447
                    hold/func/FF -20.0 ps, u_act_loader.write_data_q[167] to g_bank[0].u_bank.data_q[167]; 338
                    hold/func/TT -12.1 ps, s_wgt_axis_tdata[52] to u_wgt_loader.beat_data_q[52]; 4
  OPEN  electrical  slew/func/SS 239 pins over; worst _24605_/A 446.9 ps; 27 at TT, 15 at FF

The clock-pin slew comes from the weight buffer's macro 2 read gate, legalised east of its SRAM
with most of its registers west of it (runs/top-21-route.rst); it is added to signoff/pending.
The slack and slew misses are those of a route before its repair, which the flow's
``top-route-eco`` (eco_repair.tcl, eco_route.tcl, two passes) is written to mend and which has not
run on top-21.
