top-21-route: the top rebuilt with the row-end straps and the gates at their loads' pins
=========================================================================================

The build folder was lost with its machine, and top-20's databases with it, so the top was built
again from synthesis in build/top at c9053ad with eight threads (``make NUM_CORES=8 top-route``),
on the views of tile-14 (runs/tile-15-slew.rst).
Against top-20 it carries two changes: a strap of each supply beside every row end whose last stack
of that net lay over 2.7 um away (1546fed: 10 VDD and 11 VSS straps), and the spine's gates moved to
the mean of their loads' clock pins, every gate and not only the cloned ones (5038915, c9053ad).

Stages: synthesis 27 s, global placement 8 min 26 s, tree 5 min 31 s (28 gate clones, 5 hoists,
323 pads in three rounds, 3,372 hold buffers), global route 53 min 20 s with its repair (routing
8 min 29 s, no overflow; the repair's view ended at -0.1 ps setup and +8.0 ps hold), detailed route
2 h 11 min 36 s with a peak of 24.0 GB.

Tree and global route
---------------------

The tree stage's alignment left the gate branches' means at 508.1 to 558.7 ps against the tiles'
mean of 519.1 ps (placement parasitics, tile-14's views); top-20's were 518.2 to 571.6 ps.
Bank 1's read gate, top-20's latest branch, stood at (369.3, 122.8) um between its macros' pins and
its registers and was hoisted once.
Flat on the global routes with tile-14's netlist and extraction (estimates)::

  clk: 88291 flops, min 506.3 ps, mean 548.7 ps, max 643.0 ps, spread 136.7 ps   (SS)
  clk: 88291 flops, min 361.6 ps, mean 399.5 ps, max 473.5 ps, spread 112.0 ps   (FF)
  func SS  setup -19.6 ps (scan_in[24] into a tile's SI pin)   hold +11.7 ps
  func FF  setup +133.9 ps   hold +0.8 ps

The latest flops were the weight buffer's macro 2 read registers at 643.0 ps.
102 of them stand west and 26 east of their SRAM, their mean fell on the macro, and the gate was
legalised at x = 211.1 um on its east side, so the leaves to the western registers crossed the
macro: 71.1 ps of wire and 236.5 ps of slew at ``read_data_q[4]``::

  clkbuf_4_1_0_u_wgt_buffer.g_macro[2].read_clk/Y (BUFx12_ASAP7_75t_SL)   26.1  1489.0
  u_wgt_buffer.g_macro[2].read_data_q[4]$_DFF_P_/CLK   slew 236.5         71.1  1560.0

The west tiles' flops (tiles 0 to 3, 542.2 to 589.6 ps) arrived about 36 ps after the east tiles'
(506.3 to 550.5 ps); the tile branch's western split (``clk_tiles_split_1``, 73.9 ps against 44.6
ps for ``clk_tiles_split_3``) carries most of that and has not been read further.

top-22: a split of gate groups at macros (not kept)
---------------------------------------------------

For the macro 2 registers, 5ba6106 split each gate group whose mean falls on a macro by the macro's
sides.
top-22 was built in build/top22 from top-21's synthesis with tile-15's views (its placement ran
again, since the tile's views had changed) to global route at four threads: the split acted on six
groups, the gate branches' means came to 516.0 to 539.1 ps, and flat at global route with
signoff-tile-09's tile (estimates)::

  clk: 88291 flops, min 511.4 ps, mean 537.4 ps, max 671.1 ps, spread 159.7 ps   (SS)
  clk: 88291 flops, min 362.5 ps, mean 388.6 ps, max 502.3 ps, spread 139.9 ps   (FF)
  func SS  setup -9.0 ps   hold -3.4 ps;  func FF hold -6.7 ps

The latest flops became the broadcast's root registers behind ``u_root_gate``'s clone 1, whose 33
loads west of the scale macros lay 65 to 81 um from their leaf buffers (86 ps from the clone's first
buffer to a leaf), since a side's loads are not bounded in spread.
The split was reverted (14de2aa), and macro 2's read registers stay open.

Detailed route
--------------

The detailed route ended with 2 violations, both M6 spacing between VDD and a signal at
(180.75, 188.22) and (180.75, 188.64) um, where a regular VDD strap's stack ends above the
weight buffer's macro 1::

  iteration  0       1      2      3    4    5    6    7
  top-20     21,304  2,063  1,194  29   23   23   23   0
  top-21     23,961  2,490  1,275  74   31   31   2    2

Flat over the unit on this route's own extraction (OpenRCX, ``5_2_route_raw.spef``, before any
repair), with signoff-tile-09's tile netlist and extraction, the one that the finish merges::

  clk: 88291 flops, min 517.0 ps, mean 566.8 ps, max 652.3 ps, spread 135.3 ps   (SS)
  tiles 0 to 3: 568.1 to 617.6 ps; tiles 4 to 7: 517.0 to 570.2 ps; top: 520.5 to 652.3 ps
  func SS  setup -37.9 ps (s_act_axis_tvalid into u_act_loader.index_q[4], 11 endpoints)
           hold +10.4 ps

=============================  =======================  =======================
routed, before repair (SS)     top-20                   top-21
=============================  =======================  =======================
router violations              0                        2 (M6, above macro 1)
every flop                     507.1 to 643.0 ps        517.0 to 652.3 ps
spread                         135.8 ps                 135.3 ps
setup                          -18.6 ps                 -37.9 ps
hold                           -12.7 ps                 +10.4 ps
=============================  =======================  =======================

The latest flops on the routes are the broadcast's root registers (652.3 ps), and the tiles behind
the western split now pass 600 ps.
The tile of tile-15 reads its registers 181.2 ps after its pin against tile-14's views, which the
top's tree balanced to.
