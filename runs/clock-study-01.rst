clock-study-01: the tiles' clock branch against the 600 ps insertion limit
==========================================================================

Every flop of the unit must see at most 600 ps of clock insertion at SS. The tile view's
clock-tree paths run from 192.9 to 265.2 ps, so the top must bring ``clk`` to every tile's clock
pin within 334.8 ps. The study's tree database (trial t3: the tree step of top-15's placement rebuilt
with the branch along the port's row, the spine's gates within 50 um of their taps and every gate
padded to the latest one) reached the pins at 399.9 to 401.9 ps under the flow's placement
parasitics, and every flop arrived at 592.8 to 667.1 ps. Every figure below is an estimate at SS
from the tree stage, with the tile's own latency taken from its slow Liberty view.

Diagnosis
---------

The path to the farthest tile in trial t4 below (tile 7, flow's parasitics, clock wire as M5)::

  port clk_tiles_root/A                       19.4
  clk_tiles_root        BUFx16f  out  46.1  loadpin  69.6  slew 73.9  (2.6,193.5)
  clk_tiles_centre_1    BUFx16f  out  99.7  loadpin 122.9  slew 73.9  (119.6,192.6)
  clk_tiles_centre_2    BUFx16f  out 153.0  loadpin 176.4  slew 74.2  (236.5,192.6)
  clk_tiles_centre      BUFx16f  out 209.7  loadpin 225.4  slew 57.4  (353.5,192.9)
  clk_tiles_right_1     BUFx16f  out 252.9  loadpin 266.8  slew 46.2  (438.5,192.6)
  clk_tiles_right       BUFx16f  out 294.4  loadpin 320.7  slew 84.8  (523.3,192.9)
  clk_tiles_split_3     BUFx16f  out 354.7  loadpin 369.8  slew 56.5  (608.4,174.0)
  g_tile[7].u_gate.u_icg  ICGx8DC  out 392.6  pin 393.6

Each stage costs 27 to 34 ps in the buffer and 11 to 26 ps in the wire, the port's driving cell
19 ps and the tile gate 34 ps as ICGx4 (23 ps as ICGx8DC). The gate beside the far tile's pin lies 687 um of wire from the
port (608 um along the port's row, 19 um down to the pins' middle and 60 um to the tile's edge),
and the H-tree already takes that shortest route, so the arrival is set by the wire's delay per
micron: about 0.5 ps/um with M5's resistance and capacitance, 0.43 ps/um with M6 and M7's.

The wide rule was not assigned, for three reasons. M7 is a vertical layer in this kit, so the
branch's horizontal runs take M6 whatever rule they carry. The sign-off extraction (OpenRCX with the
kit's rules) gives a wide wire no credit: in a two-net test, 100 um of M6 extracted at 1,189.9 ohm
with a 0.160 um rule and 1,188.3 ohm at 0.032 um, with the same capacitance, because the rules hold
one width a layer and the resistance is taken per length. The DRC deck also rejects even multiples
of the minimum width (M6.W.3, M7.W.3) and wants a V5 or V6 as wide as the wire it lands on. A
placement estimate that divides the resistance by five gives 273.7 ps at the pins, a figure that
the extraction would not confirm.

The routed top-15 shows how the estimates relate to extraction. Its tile pins came at about
404 ps (597.3 ps at the earliest tile flop, less the view's 192.9 ps) against 424.8 to 427.0 ps
under the flow's parasitics at its tree. One 94 um hop of its branch
(``clk_tiles_centre_1_net``) extracted at 1,687 ohm and 20.3 fF, of which 1,107 ohm is the M6 run.
The rest is 15 um legs on M7 at both ends and the via stacks to the pins. The flow's M5 figure is
therefore about 5% high, and a pure M6 and M7 figure about 8% low.

Trials
------

Each idea was built into the branch on t3's database in one session and timed at SS with placement
parasitics. The figures are the latest tile pin.

=====================================================  ===========  =============
branch                                                  clock as M5  clock as M6/M7
=====================================================  ===========  =============
t3: BUFx16f, stages 1+3+2+1, ICGx4 at the pin          400.8        348.7
BUFx24 in every stage                                   433.9        378.0
BUFx16f, stages 1+2+2+1                                 408.1        347.5
INVx13, stages 1+5+2+2                                  414.8        355.0
CKINVDCx20, stages 1+4+2+1                              476.8        391.0
ICGx8DC at the column's middle, no split buffer         396.4        344.5
ICGx8DC at the pin, clock port moved to the pins' row   396.4        346.8
ICGx8DC at the pin                                      394.3        342.0
=====================================================  ===========  =============

BUFx24 and the inverters present more input capacitance at the end of each hop, and the wire's
resistance into that load costs more than their stronger drive saves. Only the faster tile gate
gained.

Fix and result
--------------

The trial version of ``flow/top/clock_tiles.tcl`` gives the eight tile gates ICGx8DC when it builds
the branch, after the spine's gates were resized. Trial t4 ran the tree step with it. The spine is still
padded by three buffers to the tiles' registers, as before.

==============  =====  ==============  ==============  ==============  ======  ======  =====
view            trial  tile pins       top flops       every flop      spread  setup   hold
==============  =====  ==============  ==============  ==============  ======  ======  =====
flow (M5)       t3     399.9 to 401.9  607.7 to 646.6  592.8 to 667.1  74.2    +0.7    +8.2
flow (M5)       t4     393.5 to 395.4  607.7 to 646.6  586.4 to 660.6  74.2    +0.7    +8.2
clock M6/M7     t3     348.0 to 349.4  557.8 to 599.9  540.9 to 614.6  73.7    -4.5    +15.5
clock M6/M7     t4     341.4 to 342.7  557.8 to 599.9  534.3 to 607.9  73.6    -4.5    +15.5
global route    t3     363.3 to 382.9  587.9 to 683.6  556.2 to 683.6  127.4   -233.8  -32.5
global route    t4     371.4 to 392.9  582.2 to 673.3  564.3 to 673.3  108.9   -242.7  -3.9
==============  =====  ==============  ==============  ==============  ======  ======  =====

(ps at SS, estimates. The M6/M7 rows keep the padding that the flow sized under M5. The global
route uses the flow's layers and adjustments and is followed by no repair, and setup and hold are
the worst slacks with the slow views alone.)

The gate's 6.5 ps is a cell delay and shows in both placement views. Under global-route
parasitics t4's pins came 8 to 10 ps later than t3's, because the two routes of the branch differ
(tile 0's pin spread over 20 ps from tile 7's in both), so that view cannot resolve the change.
The limit is missed in every view, by 61 ps in the flow's and by 8 ps in the optimistic M6/M7
view. With the tiles' pins at about 375 ps after extraction, a tile's latest flop must arrive within
about 225 ps of its clock pin, against 265.2 ps now, so the remaining gap belongs to the tile's own
tree and cannot be closed by the top's branch on this floorplan.

The trial scripts are not in the flow, which still builds top-15's tree, because on their own they
leave the limit missed and their global route has not been repaired or routed. They are to go in
together with a shorter tile tree.

Not run
-------

Hold at FF was not estimated (the summary sessions load only the slow views). Neither trial was
routed in detail or extracted, and signoff was not run on them. A spacing rule on the branch's
nets, which would lower the coupling that extraction does count (up to 19.2 of 24.4 fF on one hop
in top-15), cannot show at the tree stage and was not tried.
