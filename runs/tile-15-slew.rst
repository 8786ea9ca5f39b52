tile-15-slew: the tile rebuilt, and its slew misses mended at the route stage
==============================================================================

The build folder was lost with its machine, so the tile was built again from synthesis at 1546fed
with eight threads (tile-14, ``make NUM_CORES=8 tile-views``, 72 min), from the same RTL and outline
as tile-13-rebuild and with the flow changes made since (scan input buffers at the ports, 57efcda;
views with an 80 ps input slew limit).
Its detailed route took 25 min and ended with no violation, and the flow's final report read
+30.7 ps of setup.

Sign-off on tile-14 (signoff-tile-08)
-------------------------------------

``signoff run -j 4 --record signoff/tcu_tile.toml`` gave SIGNOFF FAIL, 23 checks passed, with two
causes:

- electrical: 24 pins over the 320 ps slew limit at SS (worst ``clock_gate_329/SE``, 327.6 ps), 4 at
  TT and 36 at FF (worst ``_52319_/A``, 335.0 ps), all of them loads of two nets of about 100 pins,
  ``net3746`` and ``net4220``, behind the BUFx10 placement buffers ``place3747`` and ``place4221``,
  which are fed by one register, ``t0_act_data[143]``.
  The flow's own view of the routed tile read 321.9 ps on ``_52319_/A``, 13 ps under sign-off's FF
  figure, and the repair after global routing had fixed slew with no margin.
- gatesim (0 of 20), power and ir: the bench's clock gate lookup stopped every gate-level run with
  "clock gates not found: 113 models, lane stage gates missing".
  At the tile's own gate-level runs the top stays in RTL around the tile's netlist, so the 113 gate
  models are all the top's, and the lanes' gates are cells of the netlist; the lookup had been
  added after signoff-tile-07 and had not run at this level before.

Fixes (4808f65)
---------------

- The route stage's repair after global routing runs with ``SLEW_MARGIN = 10`` (per cent of the
  limit, ``TILE_ROUTE_SLEW_MARGIN`` in flow/tile/tile.mk); placement and the tree stay as they were.
- The routed ECO (flow/tile/eco_timing.tcl) also swaps the driver of any net with a load within
  ``ECO_SLEW_MARGIN`` (10 ps) of the limit to its SLVT twin, on the same footprint.
  On tile-14 alone it swapped the two BUFx10 and brought the worst flow-view load to 313.1 ps; with
  a 25 ps margin it swapped the register too and stayed at 313.1 ps, so a swap does not reach the
  FF figure and the margin in the repair is the fix.
- The bench prints a NOTE and leaves the lane stage gate checks by name out when no tile gate model
  is present, and keeps them in every RTL run (make bench: 10 of 10 at 4808f65).
  On tile-14's netlists ``signoff run --only gatesim`` then passed 20 of 20 (gs-tile14).

tile-15 is tile-14's placement and tree routed again with those fixes (global route, detailed
route, finish, ECO and views; ``make tile-views`` from the tree stage).
The repair after global routing found 13 slew violations and inserted 23 buffers; the detailed
route took 18 min 43 s at eight threads and ended with no violation; the ECO swapped two cells for
setup and found no load within 10 ps of the slew limit.

Sign-off on tile-15 (signoff-tile-09)
-------------------------------------

``signoff run -j 3 --record signoff/tcu_tile.toml``: SIGNOFF PASS, 27 checks passed.

==================================  ======================  ======================
figure                              signoff-tile-08         signoff-tile-09
                                    (tile-14, 1546fed)      (tile-15, 4808f65)
==================================  ======================  ======================
verdict                             FAIL (23 passed)        PASS (27 passed)
pins over 320 ps, SS / TT / FF      24 / 4 / 36             0 / 0 / 0
worst data slew                     335.0 ps (FF)           under 320 ps
gatesim                             0 of 20                 20 of 20
setup, worst                        +37.5 ps                +43.3 ps (SS)
hold, worst                         +2.8 ps                 +2.0 ps (FF)
clock-pin slew                      not read                53.4 ps at TT (limit 60)
port skew                           not read                18.4 ps at SS (limit 50)
IR drop, VDD / VSS                  not judged              0.47% / 0.45% (limit 0.5%)
power, workload at TT               not judged              30.8 mW
cell area                           8,682.3 um2             8,686.5 um2 (57.4%)
wire                                299,250 um              299,233 um
==================================  ======================  ======================

The register clock arrival is 181.2 ps at SS from the clock pin (130.0 ps at FF), and the clock
skew inside the tile 40.3 ps.
The hold margin at FF, 2.0 ps, is less than the 4 to 6 ps by which flat timing across the hierarchy
has read a block's hold worse than the block alone; the flat runs of the top show whether it holds.

The top of top-21 was built on tile-14's views (the abstract's LEF is the same file for both tiles;
the Liberty views differ in their figures); its finish merges tile-15.

Layout picture: runs/tcu_tile_routed.png, drawn from tile-15's GDS up to M6 by
flow/tile/plot_layout.py.
