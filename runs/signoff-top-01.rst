signoff-top-01: the first sign-off of the routed top
====================================================

``signoff run signoff/dabke_tcu.toml`` ran on the top of top-11-route (global route of top-09,
detailed route stopped after iteration 7, fill, final report and GDS with the ECO'd tile merged),
in three parts, each with its own ``--out``: the function checks, every layout, logic and timing
check, and drc alone.
It ran in a checkout of 3e315ae whose ``rtl/tcu_collector.sv`` is that of 238a0ac, the RTL this
layout was built from, and with the structure and crossing entries that this record added to
``signoff/dabke_tcu.toml``.
No part was run with ``--record``, so ``record`` and ``goals`` could not judge (they need one whole
run); the tile's views are those written again from its final database after tile-11-eco.

Verdict of the main part: SIGNOFF FAIL::

  PASS  size, placement, equiv, grid, macros, parasitics, corners, constrained, exceptions, sdc, power, rtl
  FAIL  structure    (3 constant and 11 unread register-port bits not listed; listed since, PASS)
  FAIL  crossings    (376 crossings with no entry; six entries added since, 8 of 8 PASS)
  FAIL  electrical   slew/func/SS: 528 pins over; worst u_collector.g_tile[1].data_q[50]/D 1.336 ns (at most 0.32); capacitance: 17 pins over, worst 67.16 fF (at most 46.08)
  OPEN  slack        setup/func/SS -209.6 ps (collector_reset_n to u_broadcast.g_weight[7].u_far_gate ENA), 39 endpoints;
                     hold/func/FF -39.0 ps (344 endpoints); hold/shift/SS -192.7 ps (rst_n to the reset synchronizer)
  OPEN  clocks       port_skew/func/SS 97.7 ps (at most 50); slew/func/TT 290.8 ps (at most 60), 5,318 of 13,403 pins
  FAIL  lvs          2 shorts: VDD to _08507_ to _13589_ to clknet_leaf_14_u_wgt_loader.loader_clk, VSS to _07957_ to _13403_ to _18736_
  FAIL  gatesim      0 of 20: every run stops at 1 ns on the tile's assertion shadow_complete_at_swap
  FAIL  ir           drop/VDD 9.88% (at most 1.9), 69.1 mV at (335.34, 192.51); drop/VSS 9.18%
  OPEN  routing      57 violations of the detailed route: 23 M3 shorts and 25 spacing to the rails, 10 M4/M5 at the SRAMs' bit 0 against the tiles' edge
  OPEN  levels       the tile's whole run (signoff-tile-05) is OPEN
  ERROR goals, record  (no whole run; see above)

drc alone: PASS, 3 of 3 (the deck ran on 490 of the die's 2,450 windows; 533,824 markers in 18 rules
that stock blocks break too are not judged).
The function part: PASS lock, design, bench (933.94 MACs per cycle), coverage, mutants.

Figures: 397.5 mW at TT on the workload (358.8 mW of it the tiles and SRAMs, 12.2 mW clock);
clock arrival mean 700.5 ps at SS, skew 212.6 ps; 53,322 placed cells, utilization 67.0%,
1.62 m of wire.

Diagnosis and next steps
------------------------
- gatesim: the tile's RTL, which stands for the tile in the top's netlist simulation, asserts on its
  first edges, before the unit's synchronous reset (two synchronizer stages and a unit register)
  reaches it from a random start. The tile's own gatesim drives its reset from the bench and passes.
  The assertions need to wait for a reset seen by the tile; that is an RTL change with this report
  as its reason, and it was not made.
- electrical and setup: long nets of the collector and the weight buffer left with 1.3 ns slews;
  the global-route repair did not reach them (top-09-grt). They sit on the paths that miss setup.
- clocks and hold: the stock spine tree (top-09-cts, top-10-cts); the clock slew of 290.8 ps at
  TT on the spine's leaves was not seen with placement parasitics.
- ir: 9.9% at the spine's centre between the tile rows, against the top's 1.9% share: the top's grid
  needs more straps over the spine, or bumps there.
- routing and lvs: the two shorts are among the router's 57 violations; the SRAMs' bit-0 spacing is
  addressed by 3e315ae (SRAMs four rows off the tiles' edge), the M3 rail contacts are not.

Flat checks on this layout
--------------------------
``make flat-timing flat-clock`` over the routed top and the eight tiles, with sign-off's extracted
parasitics of both levels (SS and FF), all four sessions FAIL:

=============  ===============  =================  ==========================
session        setup worst      hold worst         clock, every flop
=============  ===============  =================  ==========================
func, SS       -209.6 ps        -39.2 ps           627.0 to 847.7 ps (220.7)
func, FF       +95.3 ps         -31.7 ps           409.8 to 578.6 ps (168.8)
shift, SS      +114.3 ps        -160.5 ps          as func
shift, FF      +468.4 ps        -124.3 ps          as func
=============  ===============  =================  ==========================
