# Dabke-TCU

Dabke-TCU is a 2:4-sparse FP8 tensor unit with per-block scaling for ASAP7 at 1.0 GHz.
It multiplies blocks of 32 FP8 E4M3 activations by compressed 2:4 weight blocks, applies both E8M0 block
scales and accumulates in FP32.
Eight copies of the hardened tile `tcu_tile` (four lanes each) sit under the top `dabke_tcu`, which
holds twelve SRAM macros, the loaders, the sequencer, the broadcast and the result collector.
The unit peaks at 1,024 dense-equivalent MACs per cycle.

![The routed top, metal layers M2 to M6: eight tiles above and below the spine, whose horizontal buses run on M6 (pink)](runs/dabke_tcu_routed.png)

The picture is the top of top-28 as its detailed route left it (0 router violations, before the
route repair), filled and finished with the signed-off tile of tile-16-rebuild merged, drawn from its
GDS by flow/tile/plot_layout.py up to M6 (the supply straps on M7 to M9 would cover the die).
The routed tile is in runs/tcu_tile_routed.png (run tile-15-slew, metal layers M2 to M6).

The design is not signed off.
The tile is signed off at its measured outline, 153.90 x 102.60 um (15,790 um2), with the project's
own clock tree: SIGNOFF PASS in signoff-tile-10 on tile-16-rebuild (cd1b2b3), a rebuild into an empty
build folder that gave the same figures as signoff-tile-09 on tile-15-slew (+43.3 ps setup at SS,
+2.0 ps hold at FF, registers 181.2 ps after the clock pin at SS).
Every gate is cloned to groups of at most 16 registers and fanned out from the clock pin in two
BUFx24 levels, and the route stage repairs slew with a 10% margin (runs/tile-15-slew.rst).

The top is top-28 (cd1b2b3), built from synthesis on RTL in which each tile's root gate opens from the
edge on which the tile's input register takes the reset, and the ten unit reset registers and the tile
reset root are flops of their own (`make reset-registers`).
Its repair after global routing fixes slew with a 20% margin, and the project's clock nets take twice
the minimum spacing on M5 to M7.
At global route (estimates, runs/top-28-route.rst), flat over the unit with signoff-tile-10's tile,
every flop sees the clock 503.4 to 589.4 ps after the port at SS (spread 86.0 ps) and 357.8 to
429.5 ps at FF (71.7 ps); func setup misses by 22.8 ps at SS on the stream outputs behind the core
reset synchronizer, and hold by 18.4 ps at SS and 9.6 ps at FF into the weight loader's input
registers.
Its detailed route ended with 0 violations after 1 h 54 min at twelve threads (top-27: 3 h 42 min).
Flat on its own extraction before any repair, every flop sees the clock 486.1 to 556.7 ps after the
port at SS (spread 70.6 ps) and 348.2 to 411.8 ps at FF (63.7 ps), in func and shift, so the unit's
clock window is met.
Sign-off's layout checks on that route as it came, filled and finished before any route repair
(signoff-top-08, no drc and no RTL checks but the bench), pass clocks, lvs, IR, power, bench and 12
others, and miss setup by 4.1 ps at SS on three of the collector's result slot bits, hold by 11.4 ps
at FF on 26 weight loader input registers, and data slew on 31 pins at SS (worst 351.7 ps; top-25
had 227).
The route repair's session on it ends at +1.7 ps setup and +8.0 ps hold in its own view with one
slew miss, but its 11,365 changed nets have not been routed (runs/top-28-route.rst).

The previous top, top-27 (2ad81e6, before those RTL changes), read 488.7 to 565.5 ps at SS on its
own extraction, and its detailed route took 3 h 42 min (runs/top-27-grt.rst).
The route repair (eco_repair.tcl with eco_clock.tcl, then eco_route.tcl) has not been routed on a top
since top-21.
The open items are listed in signoff/pending.

The RTL is frozen at 238a0ac (doc/spec.rst, RTL freeze), and six changes have been made since, each
for a report or a failing test.

## Targets

Figures name the run in runs/runs.csv or the sign-off run, and the commit they came from.
Figures that rest on the SRAMs' typical-only views, on estimated parasitics or on the tile's views
from its clock tree are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, K = 1,024 GEMM | at least 921.6 MACs per cycle | 933.94 (8,982 cycles) | bench workload, 238a0ac and signoff-tile-05 |
| core clock at SS, tile | 1.0 GHz | +43.3 ps setup at SS, +2.0 ps hold at FF, every mode and corner, routed and extracted; SIGNOFF PASS | signoff-tile-10 (tile-16-rebuild), cd1b2b3; signoff-tile-09 (tile-15-slew), 4808f65 |
| core clock at SS, top (tree) | 1.0 GHz | +0.9 ps after repair in the flow's view with the project's spine tree; flat -13.6 ps setup at SS, -1.0 ps hold at FF, -74.3 ps hold in shift (estimates, miss) | top-13-cts, 5005667 |
| core clock at SS, top (global route) | 1.0 GHz | +0.3 ps setup and +8.0 ps hold after repair in the flow's view; flat -22.8 ps setup at SS (m_res_axis_tvalid behind the core reset synchronizer), -18.4 ps hold at SS and -9.6 ps at FF (the weight loader's input registers) on the global routes (estimates, miss) | top-28 at global route, cd1b2b3 |
| core clock at SS, top (routed) | 1.0 GHz | before the route repair: -4.1 ps setup at SS (3 endpoints, the collector's result slots), hold -4.5 ps at SS, -5.8 ps at TT and -11.4 ps at FF (26 endpoints behind s_wgt_axis_tdata), the same in shift (miss); flat -4.1 ps setup and -16.5 ps hold at SS, -12.5 ps hold at FF (miss); after the route repair (top-19-route): -85.9 ps setup at SS, -37.3 ps hold at FF (miss) | signoff-top-08 on top-28-route, cd1b2b3; make flat-timing on top-28-route's extraction; signoff-top-04 on top-19-route, 50bd39e |
| tile utilization | 58% | 57.4% of the core after routing (153.90 x 102.60 um, 15,790 um2 against the 15,800 um2 goal) | signoff-tile-09 (tile-15-slew), 4808f65; make tile-floorplan-check on tile-13-rebuild |
| channels between tiles | at most 10 um | 9.972 um, all six | make tile-floorplan-check, top-18 tree |
| clock insertion delay | at most 600 ps | tile alone 181.2 ps mean at SS after its pin (signoff-tile-10); the whole unit 486.1 to 556.7 ps flat at SS and 348.2 to 411.8 ps at FF on top-28's route before repair, in func and shift (met, before the route repair) | signoff-tile-10; make flat-clock on top-28-route, cd1b2b3 (runs/top-28-route.rst) |
| clock skew | within 100 ps | tile alone 40.3 ps (signoff-tile-10); the whole unit 70.6 ps at SS and 63.7 ps at FF flat on top-28's route before repair (met, before the route repair) | signoff-tile-10; make flat-clock on top-28-route, cd1b2b3 |
| SLVT share at each level | at most 28% | tile 8.3% (routed), top 8.1% (finished) | make slvt-share on tile-13-rebuild and top-19-route |
| static IR drop | 3% at 1.25 x (tile share 0.5%, top 1.9%) | tile 0.47% (VDD), 0.45% (VSS); top 1.69% (VDD), 1.46% (VSS) on top-28's route before repair, estimates on the SRAMs' typical views; the sum per rail 2.16% and 1.91% | signoff-tile-10, cd1b2b3; signoff-top-08 on top-28-route, cd1b2b3 |
| idle standard-cell power | at most 15% of full load | 8.1% (27.38 of 336.20 mW at TT) on the finished netlist of top-19-route with tile-13-rebuild | make power-ratios, power-01, 91c4217 |
| two of eight tiles busy | at most 40% of full load | 35.0% (117.61 mW) on the same netlists | make power-ratios, power-01, 91c4217 |
| tile power, workload | none | 30.8 mW at TT | signoff-tile-10, cd1b2b3 |
| flops behind clock gates | at least 95% | tile 99.6%, top 98.8%, unit 99.8% | make gated-share on tile-13-rebuild and top-19-route |
| SRAM enabled only with an access | every cycle | 0 unused enables on all twelve macros (idle, BIST, workload, masked runs) | make sram-enable, ec8edb2 |
| BIST of the twelve SRAMs from the register port | passes, a fault reported in its macro | pass (BIST_FAIL 0, BIST_DONE read 5,145 clk cycles after the acknowledge of the BIST_START write) on the final netlist of top-19-route, and a stuck bit in macro 7 reported in that macro alone (each of the twelve in turn on top-18-route) | make bist-gate on top-19-route; bist-gate-01, 92e6595 |
| scan | chains of at most 2,500 flops | tile 4 x 2,341/2,342, top 7 x 1,905/1,906 and 64; 9,366 of 9,366 tile flops and 88,353 of 88,353 unit flops shifted through | make scan-shift-tile on tile-15-slew (a9a729f) and tile-13-rebuild; scan-shift-top on top-19-route |
| no control output unknown after reset | every control output | met at both levels: the top's RTL, the routed tile netlist with its scan chains, and the top with that netlist in all eight tiles (`scan_out` held at 0 outside shift) | make four-state on tile-13-rebuild, f4ddc6b |
| tile cells | 26,000 planned, 52,000 ceiling, 1.5 x after synthesis | 56,696 after synthesis, 58,705 routed without taps and fill | signoff-tile-05 (tile-10) |
| top's own cells | 15,000 planned, 30,000 ceiling | 30,868 after synthesis, 45,934 after the tree without taps | top-09-cts |
| mutants, top | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff run --only design,bench,coverage,mutants at fe33cde |
| mutants, tile | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | mutants-03, 43ae10b |
| coverage | 90% of lines and branches | 100% and 100% at both levels | top fe33cde (861 lines, 329 branches), signoff-tile-05; coverage passes in signoff-tile-06 |

The top's latest full sign-off (runs/signoff-top-04.rst, on top-19-route after its route repair)
passes drc, lvs, clocks and 17 other checks, and is open on slack, electrical and routing.
The latest layout checks on a top are signoff-top-08, on top-28-route before its route repair
(runs/signoff-top-08.rst).

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose verdict is the only
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), KLayout with its
Python module, Verilator 5, Icarus Verilog and Python 3.11.
The ASAP7 platform of OpenROAD-flow-scripts supplies the cells and the `fakeram_256x128` and
`fakeram7_256x32` macros.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile's flow through global placement with the project's flow checks, the floorplan
check, the top's synthesis with the unit reset register check (`make reset-registers`), and
`signoff run --early` on both levels.
On a smaller machine, `make ci CI_JOBS=1 SIGNOFF_JOBS=2 TILE_CORES=2 NUM_CORES=2` runs the same parts
one after another on two threads.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off at both
levels and then the project's own checks (`make own-checks`: scan shift, four-state reset, unit
reset registers, SRAM enables, SLVT and gated shares, tile floorplan, flat timing, flat clock, the power ratios and BIST
on the final netlist).
Set `build` as a link to a scratch folder before a long run.

`make flat-clock flat-timing` times the unit flat, both netlists with every tile expanded, from
sign-off's outputs; with `FLAT_TOP_DB` set to a top database it reads that database instead, with
parasitics estimated from its placement or global route, or with its own extraction given as
`FLAT_TOP_SPEF_IN` (a routed database and the `5_2_route_raw.spef` that the flow writes beside it).

`make bist-gate` runs BIST from the register port on the top's final netlist, clean and with one
macro's bit stuck.

## Hand-off views

The views for chip integration are built by

    make handoff

from the final databases of both levels (`6_final.odb` and `6_final.gds` in build/tile and
build/top, as `make signoff` leaves them).
Each level's views are written into build/handoff/LEVEL/, and each view is then read back by a tool
that uses it, so that a view that cannot be read fails the target.
On two threads the target takes about 10 minutes.
`make handoff-bad` cuts the tile's abstract short and must see its read-back fail (ODB-0292).
The views are build products and are not committed.
On tile-13-rebuild and the finished top-19-route every read-back passed (runs/handoff-02.rst).
The tile's eight read-backs passed again on tile-15-slew, the signed-off tile (runs/handoff-03.rst).
The top's views come from a layout that has not passed sign-off, and must be written again once it
does.

| view | files | written by | read back by |
|---|---|---|---|
| layout | LEVEL.gds | the flow's GDS, the top with the eight tiles merged | KLayout: the level's top cell, its size against the LEF, shapes on every metal and via layer up to M6 (tile) or M9 (top), and at the top eight `tcu_tile` instances equal to the tile's GDS |
| abstract | LEVEL.lef | `write_abstract_lef -bloat_occupied_layers` | OpenROAD: `read_lef` and a wrapper linked against each timing view, pin for pin |
| timing views | LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib | `write_timing_model`, one session a corner | OpenROAD: `read_liberty`, with the abstract |
| netlist | LEVEL.v | `write_verilog`, scan chains included, without taps, fill and decap | Yosys: `hierarchy -check` against the cell views, scan flops and ports, and at the top 8 tiles and 12 SRAMs |
| parasitics | LEVEL.spef | OpenRCX with the platform's extraction rules | OpenSTA: `read_spef` onto the netlist without a warning, and every driver with a load annotated |
| constraints | LEVEL.func.sdc, LEVEL.shift.sdc | the mode's SDC from constraints/, written out by `write_sdc` | OpenSTA: `read_sdc` onto the netlist without a warning, so no object is unmatched |

The timing views are for these corners:

| view | Liberty of the cells | supply | temperature |
|---|---|---|---|
| slow | SS | 0.63 V | 100 C |
| typical | TT | 0.70 V | 25 C |
| fast | FF | 0.77 V | 0 C |

The timing views are timed with the extracted parasitics, propagated clocks and no source latency,
from the functional constraints with their `set_driving_cell` lines removed, because the model
would otherwise carry the driver's delay in every arc.
`scan_en` is left free, as in the flow, so that the scan ports keep their arcs, and shift timing is
given by the shift mode's SDC.
Note that `write_timing_model` leaves out the SDC's derates, so the views carry nominal delays and
the integrating level applies its own.
The top's views rest on the tile's own views and on the SRAMs' typical-only view, so their figures
are estimates.

The platform's extraction rules hold a single process corner, so one SPEF serves SS, TT and FF.
Sign-off does the same, and its three parasitics files are one extraction.
OpenRCX asked for three corners from these rules stops with RCX-0222 and writes no SPEF.

The written SDC has each port's reference pin resolved, chosen with SS and FF loaded together, and
no longer needs sign-off's helper.
Times are in ps and capacitances in fF.
The reasons for the exceptions stand in the committed constraints, since `write_sdc` drops comments.
The SRAM macros are empty cells in the GDS, because the platform has no layout for them.

## Documents

- doc/spec.rst, the specification, with the floorplan and clocking
- doc/interface.rst, ports, registers and the outcome of colliding requests
- doc/integration.rst, the hardened unit's ports, budgets, clocks, resets, views, scan, BIST and power
- doc/design_review.rst, the review of the plan and what covers each finding
- runs/, the table of runs and a record of each run that decided something
