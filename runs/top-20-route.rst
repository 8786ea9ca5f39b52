top-20-route: the top with the collector's result slots and apart scale macros
===============================================================================

top-20 is built in build/top9 from 2301959 with three changes against top-19-route: the collector's
two result slots, so that ``m_res_axis_tready`` reaches four registers instead of about 260 loads in
front of the output registers (7c29915, for signoff-top-04's -85.9 ps), four rows between the two
stacked scale macros (8fa2f99, for the one M4 spacing left in top-19), and the route repair in two
passes (84135ec).
The tile is tile-13-rebuild (signoff-tile-07), as in top-19.
Placement took 19 min, the tree 4 min and global route 41 min at eight threads.

Tree and global route
---------------------

The tree stage cloned 26 gates, hoisted five and padded the rest in three rounds (427 pads), with
the gate branches' means at 518.2 to 571.6 ps and the tiles' registers' mean at 547.6 ps (placement
parasitics); 4,723 hold buffers.
Global route converged after 11 extra iterations with no overflow, and its repair ended at -0.5 ps
setup and +8.0 ps hold in the flow's view.
Flat over the unit on the global routes, with the tiles of signoff-tile-07 (estimates)::

  clk: 88291 flops, min 512.8 ps, mean 536.0 ps, max 660.7 ps, spread 148.0 ps     (SS)
  clk: 88291 flops, min 368.3 ps, mean 388.0 ps, max 491.4 ps, spread 123.1 ps     (FF)
  func SS  setup -12.5 ps (s_wgt_axis_tready, output budget)  hold -8.1 ps (s_wgt_axis_tdata[148])
  func FF  setup +150.6 ps  hold +0.8 ps

======================================  ==========================  ==========================
figure (flat, global routes, SS)        top-19 (1b25226)            top-20 (2301959)
======================================  ==========================  ==========================
every flop                              509.1 to 632.3 ps           512.8 to 660.7 ps
spread, SS / FF                         123.3 / 104.4 ps            148.0 / 123.1 ps
setup                                   +1.5 ps                     -12.5 ps
hold, SS / FF                           +7.2 / +0.8 ps              -8.1 / +0.8 ps
ready into the collector                -101.1 ps once routed       gone; m_res_axis_tdata
                                                                    +5.3 ps at the port
======================================  ==========================  ==========================

The latest flops are bank 1's read registers at 660.7 ps.
Their gate takes the clock from ``clk_spine_tap_13`` at (288.5, 142.0) um through
``max_length30480_split`` at (404.5, 122.0) um, which the tree stage's repair put on a 116 um wire,
and that stage alone costs 88 ps at SS::

  clk_spine_tap_13/Y (BUFx16f_ASAP7_75t_SL)                 28.5  1353.0
  max_length30480_split/Y (BUFx16f_ASAP7_75t_SL)            88.0  1441.0
  g_bank[1].u_bank.u_read_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL) 26.7  1467.8

Bank 0's read gate on the same tap arrives 96 ps earlier.
The gate stands at (389.6, 126.6) um, 101 um from its tap, although the spine's tap groups are drawn
with a 50 um reach around the gates' locations, and its registers lie at x = 348 to 395 um; why it
joined tap 13 has not been read yet.
The route repair's hoist can take back only the levels above the tap.
The output budgets of ``s_wgt_axis_tready`` and ``m_res_axis_tvalid`` miss by 12.5 and 8.9 ps on
these estimates, and the result data ports, now behind the slots' 2:1 select, have 5.3 ps.

Detailed route
--------------

The detailed route ended with no violation, the first top to do so, in 1 h 44 min at eight
threads with a peak of 23.2 GB::

  iteration  0       1      2      3    4    5    6    7
  top-19     22,463  2,692  1,757  237  144  93   75   65
  top-20     21,304  2,063  1,194  29   23   23   23   0

The channel above the weight buffer's west SRAMs, which held 50 of top-19's 65 violations, and the
gap between the scale macros are both clean.
Flat over the unit on this route's own extraction (OpenRCX, before any repair), with the tiles of
signoff-tile-07::

  clk: 88291 flops, min 507.1 ps, mean 542.2 ps, max 643.0 ps, spread 135.8 ps     (SS)
  clk: 88291 flops, min 359.3 ps, mean 395.7 ps, max 478.8 ps, spread 119.5 ps     (FF)
  func SS   setup -18.6 ps (u_broadcast.g_weight[7].u_far_gate ENA)   hold -12.7 ps
  func FF   setup +152.3 ps   hold -15.6 ps (s_wgt_axis_tdata[61] into u_wgt_loader)
  shift SS  setup +188.5 ps   hold -18.0 ps

=============================  =======================  =======================
routed, before repair (SS)     top-19                   top-20
=============================  =======================  =======================
router violations              65                       0
every flop                     484.4 to 659.1 ps        507.1 to 643.0 ps
spread                         174.6 ps                 135.8 ps
setup                          -101.1 ps (the ready)    -18.6 ps
hold                           -13.4 ps                 -12.7 ps
=============================  =======================  =======================

The latest flops are still bank 1's read registers (643.0 ps), the earliest the broadcast's
weight-7 near registers (507.1 ps).

Route repair
------------

The first pass (eco_repair.tcl at 5038915) read 137 gate branches at 511.4 to 624.5 ps against the
tiles' registers' mean of 539.5 ps, removed 28 pads, added 80 and hoisted 7 gates, among them bank 1's
read gate through its max-length buffer::

  eco_clock: g_bank\[1\].u_bank.u_read_gate.u_icg at 624.5 ps up to clk_spine_node_4_5_net, 80.9 ps gained for 80.0 ps late, 0 pads

It gave scan_in[39] and test_mode their port buffers, inserted 156 slew and 415 hold buffers and
reached +9.8 ps setup and +8.0 ps hold in its own view (77 slew misses left there); 3,018 nets are
routed again, and its guides routed in 90 s with no overflow (top-19's second pass: 736 hold buffers
and 15,222 overflow).
Its detailed route started at 05:24 at eight threads.

The route as it came was also filled and finished (6_final in build/top9, 05:28) for a sign-off run
of the layout without the repair (signoff-top-05).
