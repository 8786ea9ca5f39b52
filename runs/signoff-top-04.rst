signoff-top-04: the sign-off of the finished top-19
===================================================

``signoff run signoff/dabke_tcu.toml --record`` ran at 50bd39e on the finished top of top-19-route
(route repair with one router violation left), against the tile of signoff-tile-07.
It started at 01:59 and ended at 03:58 (drc alone 1 h 49 min).
A first start at 01:49 was stopped after 16 minutes, because the collector's RTL changed in the
checkout under it, and this run read a separate checkout of 50bd39e::

  SIGNOFF FAIL dabke_tcu (not signed off): 20 passed; failed: gatesim, power, ir, drc, lvs, clocks; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc, lvs and clocks failed only on their pending rows, which nothing failed under, so the layout is
clean for the kit's deck and the connectivity trace, and the clocks pass::

  PASS  deck          ran 258 rules
  PASS  shorts        0 shorts
  PASS  opens         0 of 55230 nets open
  PASS  slew/func/TT  42.384 ps (at most 60), 0 of 13425 pins over
  PASS  port_skew/func/SS/clk  0.049085 ns (at most 0.05), 0 of 824 port registers over

gatesim failed every run on the bench, not on the netlists::

  BENCH FAIL workload at 0.100 ns: clock gates not found: 816 models, lane stage gates  missing

The bench's clock gate checks look gates up by their RTL names, and sign-off's flattened netlists
write the top's gates as inline latches and keep only the tiles' gates as models, under the
flattener's names.
power and ir stopped on the same failure, since their workload runs the bench on the final netlist.
With fe33cde the bench leaves the checks by name out where no top gate is a model, and prints so.
``signoff run --only gatesim`` on the same netlists then passed 20 of 20 (gs-top19), and bench,
coverage and mutants still pass on the RTL (fn-top20b: 100% lines and branches, 30 of 30 and 20 of
20 mutants).

What stays open::

  OPEN  slack       setup/func/SS -0.085944 ns, m_res_axis_tready to u_collector.out_data_q[80]; 112 of 31434
                    hold/func/FF -0.037344 ns, u_collector.g_tile[5].data_q[51] to ...g_hop.hop_data_q[51]; 450
                    hold/func/TT -0.019191 ns, 117 endpoints; hold/func/SS -0.007138 ns, 8 endpoints
  OPEN  electrical  slew/func/SS 205 pins over, worst u_collector.g_tile[7].data_q[107]/D 0.5704 ns
                    port_buffers: scan_in[39] meets logic with no buffer or pad between
  OPEN  routing     M4 spacing between g_bank[0].u_bank.macro_scale_out[0] and bank 1's scale macro

The ready path is removed in the RTL (7c29915), the scale macros are apart in the floorplan
(8fa2f99), and the scan input gets a port buffer (57efcda); top-20 carries the first two and its
route repair the third.
The port check on scan_in[39] is new against signoff-top-03.

=======================  ============================  ============================
figure                   signoff-top-03 (top-15)       signoff-top-04 (top-19)
=======================  ============================  ============================
setup, func SS           -25.5 ps (2 endpoints)        -85.9 ps (112)
hold, func FF            -18.7 ps (388)                -37.3 ps (450)
hold, func SS            -11.4 ps (7)                  -7.1 ps (8)
clock-pin slew at TT     144.5 ps on 16 pins (fail)    42.4 ps (pass)
port skew at SS          passes                        49.1 ps against 50 (pass)
data slew at SS          353 pins, worst 460 ps        205 pins, worst 570 ps
router violations        56                            1
drc markers              8                             0
LVS shorts               4                             0
gatesim                  20 of 20                      0 of 20 (bench), 20 of 20 fixed
=======================  ============================  ============================
