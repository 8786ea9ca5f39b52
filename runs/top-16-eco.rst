top-16-eco: repair on the routed database of top-15-route
==========================================================

top-15-route left 56 router violations, setup 25.5 ps short on two endpoints, hold 18.7 ps short at
FF on 388, 353 data pins over the 320 ps slew limit at SS and 16 clock pins over the 60 ps limit at
TT (signoff-top-03). The repair now runs on the router's own database (``5_2_route_raw.odb``) in
three scripted stages ahead of fill: ``eco_extract.tcl``, ``eco_repair.tcl`` and
``eco_route.tcl`` (``make top-route-eco``, ten threads).

Extraction
----------

The repair reads the routed wires' parasitics from OpenRCX with the kit's rules. Its view matched
sign-off's setup figure::

  worst slack max -25.5     (signoff-top-03: -25.5 ps at SS)
  worst slack min -22.1     (signoff-top-03: -18.7 ps at FF)
  eco_repair: 353 slew and 0 capacitance misses before repair

The first form extracted in the repair's own session. The router then read the repaired database
as millions of violations and was stopped 23 minutes into its first pass::

  Completing 80% with 2286977 violations.

A plain route of the unchanged database with only the extraction added showed the same (138,777
violations at 10%, against 344 with the repaired database and no extraction), because the
extraction rewrites the wires' encoding. ``eco_extract.tcl`` now writes only the SPEF, in a session
of its own.

Repair
------

- Supply via stacks: the 38 violations on M3 between a signal stub and VDD or VSS sit on 37 via
  stacks from the M2 rails to the M7 straps (V2 to V6, five vias each), which the router cannot
  move. Those stacks were removed; each rail keeps its stacks 10.8 um to either side.
- Clock pins: 26 clock pins read over 55 ps of slew in the slow view, nine leaf flops 25 um from
  their BUFx12 and eight spine gates 50 to 130 um from their spine tap. Ten BUFx12 buffers were
  added at the centres of groups within 25 um (``eco_clock_0`` to ``eco_clock_9``).
- repair_design found 269 slew and 2 capacitance misses and added 161 buffers. repair_timing
  mended both setup endpoints with one buffer and one upsized cell (+3.0 ps), and added hold
  buffers for 794 endpoints under the 8 ps margin (+8.0 ps).
- Only the 1,512 new and resized cells were legalized (largest move 18.2 um); every other cell was
  locked. The wires of the 2,997 nets whose pins changed and of the router's other violations
  were removed, and the global router gave them guides (57,058 um).

A second repair_design after the hold repair left 107 slew and one capacitance misses unrepaired.
They are read on nets whose extracted wires still run to loads that moved to new buffers, so the
repair's placement view of the new nets finds nothing to do. The route after the repair decides
them.

Detailed route
--------------

``eco_route.tcl`` routes the nets without wires with DETAILED_ROUTE's settings and up to seven
iterations. On DRT-1231 (a pin without access point) it removes the wires of the named pin's net
and starts again. Every attempt stopped on a scan pin of a net that the repair had not touched::

  [ERROR DRT-1231] Pin u_collector.g_tile\[3\].u_buffer.g_entry\[2\].data_q\[67\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_broadcast.g_column\[1\].data_q\[105\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_wgt_loader.beat_data_q\[35\]$_DFF_P_/SI does not have access point

=======  ==========================  ==========================  ====================================
attempt  iteration 0                 iteration 1                 end
=======  ==========================  ==========================  ====================================
1        stopped at 30%                                          DRT-1231 on net18948 (SE)
2        13,355 violations, 32 min   4,574 violations, 30 min    DRT-1231 on net18831 (SE), iteration 2
3        14,720 violations, 29 min   5,913 violations, 25 min    DRT-1231 on _06261_ (SI), iteration 2
4        stopped by hand at 30%
=======  ==========================  ==========================  ====================================

(ten threads, peak 23.4 GB). The first of the three pins also stopped route_eco.tcl in top-15-route,
when no cell had been added, so the repair's new cells are not the cause. A separate session ran the
router's pin access on the repaired database and found a preferred access point on every pin of a
signal net, so the missing point is the router's view inside one of its work areas and cannot be
listed beforehand. Each stop costs the attempt's work, up to an hour, and the fourth attempt was
stopped so that the work could land. The repaired database was neither routed nor signed off.

After the first pass the attempts had about half the violations of top-15-route's full route
(28,650), and after the second pass about as many (4,687).

What stays open
---------------

- The route of the repaired database. Three of three stops were on the SE or SI pin of a scan flop,
  whose nets are short chain links and the scan enable's buffer tree. ``eco_route.tcl`` now removes
  the wires of every net on an SE or SI pin before the first pass, so that the router connects those
  pins afresh, as it did for the three named nets. On the repaired database that is 13,120 nets,
  and every net without wires keeps a guide (a session without the route, after top-16-eco); the
  route itself has not run.
- The 107 slew misses that the repair could not see, to be judged on the routed result.
- Sign-off of the repaired top. The figures of signoff-top-03 stand until then.
