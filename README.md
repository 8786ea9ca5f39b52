# Dabke-TCU

Dabke-TCU is a 2:4-sparse FP8 tensor unit with per-block scaling for ASAP7 at 1.0 GHz.
It multiplies blocks of 32 FP8 E4M3 activations by compressed 2:4 weight blocks, applies both E8M0 block
scales and accumulates in FP32.
Eight copies of the hardened tile `tcu_tile` (four lanes each) sit under the top `dabke_tcu`, which
holds twelve SRAM macros, the loaders, the sequencer, the broadcast and the result collector.
The unit peaks at 1,024 dense-equivalent MACs per cycle.

![Top level after placement: eight tiles (grey), twelve SRAMs (blue), spine logic (red)](runs/dabke_tcu_placed.png)

The picture is the top after placement against the tile's own views (run top-03-place).
The routed tile is in runs/tcu_tile_routed.png (run tile-08, metal layers M2 to M6).

The design is not signed off.
The tile is routed to GDS; its sign-off at caf7da8 is listed in runs/signoff.csv, with one open
item (one clock leaf over the slew limit, signoff/pending).
The top is built again on the frozen RTL (one level of clock gating, 238a0ac) with the tiles on a
clock branch of their own (top-09): it is placed, has its tree and is routed globally with no
overflow, but it is not routed in detail, so neither its GDS nor its sign-off exists yet.
The RTL is frozen at 238a0ac (doc/spec.rst, RTL freeze).

## Targets

Figures name the run in runs/runs.csv or the sign-off run, and the commit they came from.
Figures that rest on the SRAMs' typical-only views, on estimated parasitics or on the tile's views
from its clock tree are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, K = 1,024 GEMM | at least 921.6 MACs per cycle | 933.94 (8,982 cycles) | bench workload, 575c826 |
| core clock at SS, tile | 1.0 GHz | +22.9 ps setup at SS, +5.8 ps hold at FF, every mode and corner, routed and extracted | signoff-tile-03, b3c2b3b (layout of tile-08) |
| core clock at SS, top (placement) | within -50 ps at placement | -17.2 ps functional (estimate) | top-03-place, 46bb403 |
| core clock at SS, top (tree) | 1.0 GHz | -193 ps at root gate enables in the flow's view; -317.5 ps setup and -101.2 ps hold flat (estimates) | top-05-cts, e41d4d1 |
| tile utilization | 58% | 53.4% of the core after routing | signoff-tile-03 |
| channels between tiles | at most 10 um | 10.020 um for four of six channels (miss by 20 nm), 9.972 um for two | make tile-floorplan-check on top-03-place |
| clock insertion delay | at most 600 ps | tile alone 277 ps at SS; the whole unit 755 to 1,075 ps flat (estimate, miss) | signoff-tile-03; top-05-cts |
| clock skew | within 100 ps | tile alone 75 ps; the whole unit 319 ps flat (estimate, miss) | signoff-tile-03; top-05-cts |
| SLVT share at each level | at most 28% | tile 8.5% (4_cts), top 3.4% (3_place) | make slvt-share, 2837929 |
| static IR drop | 3% at 1.25 x (tile share 0.5%, top 1.9%) | tile 0.38% (VDD), 0.36% (VSS) at the workload's power | signoff-tile-03 |
| idle standard-cell power | at most 15% of full load | 3.0% (11.0 of 371.3 mW at TT, estimate) | make power-ratios on top-05-cts, d2c3f02 |
| two of eight tiles busy | at most 40% of full load | 30.9% (114.7 mW, estimate) | make power-ratios on top-05-cts, d2c3f02 |
| tile power, workload | none | 34.3 mW at TT (11.6 sequential, 8.8 clock) | signoff-tile-03 |
| flops behind clock gates | at least 95% | tile 99.6%, top 98.8%, unit 99.8% | make gated-share, 2837929 |
| SRAM enabled only with an access | every cycle | 0 unused enables on all twelve macros (idle, BIST, workload, masked runs) | make sram-enable, 2837929 |
| scan | chains of at most 2,500 flops | tile 4 x 2,341/2,342, top 7 x 1,903/1,904 and 64; 88,319 of 88,319 flops shifted through | make scan-shift-tile scan-shift-top, 2837929 |
| no control output unknown after reset | every control output | met at both levels (RTL, tile netlist) | make four-state, 2837929 |
| tile cells | 26,000 planned, 52,000 ceiling, 1.5 x after synthesis | 56,696 after synthesis, 58,868 placed | signoff-tile-03 |
| top's own cells | 15,000 planned, 30,000 ceiling | 30,856 after synthesis, 46,380 placed with taps | top-03-place |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | mutants-02, cebd0e0 |
| mutants, tile | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | signoff-tile-03 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | mutants-02, signoff-tile-03 |

In the tile's last sign-off two items stay open: the four `scan_out` ports sit on their flops
without a buffer (the ECO stage that should mend them stopped in detailed routing, runs/tile-09-eco,
and the scan stitch now adds the buffer for new builds), and the final netlist failed gate-level
simulation from one of the four random starts on an assertion of the top's capture buffer whose guard
could hold a random value before the first reset (the assertion now waits for a reset; a replay of
sign-off's build passes 40 of 40, but sign-off has not been run again).
The top misses the clock plan (insertion 755 to 1,075 ps and 319 ps of skew flat, against 600 and
100 ps) and the root clock gates' enable timing (runs/top-05-cts); both need a clock trunk of the
project's own and a register beside each root gate before the top is routed in detail.
The open items are listed in signoff/pending.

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
check, and `signoff run --early` on both levels.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off at both
levels and then the project's own checks (`make own-checks`: scan shift, four-state reset, SRAM
enables, SLVT and gated shares, tile floorplan, flat timing and flat clock).
Set `build` as a link to a scratch folder before a long run.

## Documents

- doc/spec.rst, the specification, with the floorplan and clocking
- doc/interface.rst, ports, registers and the outcome of colliding requests
- doc/design_review.rst, the review of the plan and what covers each finding
- runs/, the table of runs and a record of each run that decided something
