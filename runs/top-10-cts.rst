top-10-cts: the top on the RTL of 29e879a, to the tree
=======================================================

The top was built again from synthesis to the tree on the RTL of 29e879a (the collector's gate
enables no longer depend on ``m_res_axis_tready``), with the committed flow at 74def5a, four threads,
and the tile's views written again from the tile's final database after its ECO (one corner a
session).
The run was stopped at the tree: it was judged there, beside the detailed route of top-09.

Flow view after the tree (``4_1_cts.log``)::

  clock_tiles built: spine flops mean 733.4 ps; tile pins 523.8 to 525.5 ps, mean 524.7; tile registers mean 752.5 ps
  clock_tiles spine +1: spine flops mean 752.6 ps; tile pins 523.8 to 525.5 ps, mean 524.7; tile registers mean 752.5 ps
  ... | -442.147 | ... | u_broadcast.g_weight\[7\].u_near_gate.u_icg/ENA      (setup repair, first line)
  final | ... |  -78.689 | ... | clone_1_u_regs.u_config_gate.u_icg/ENA             (setup repair, last line)
  0 | 0 | 0 | 0 | +0.0% | -181.867 | -87839.547 | u_core_reset_sync.u_sync.stage1$_DFF_P_/SE
  final | 0 | 226 | 0 | +0.5% | -125.591 | -9149.655 | u_core_reset_sync.u_sync.stage1$_DFF_P_/SE
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Flat estimates (``make flat-timing flat-clock`` with ``FLAT_TOP_DB`` and ``FLAT_TILE_DB``, func mode,
placement parasitics):

===============================  ==============  ==============
figure                           top-09-cts      top-10-cts
===============================  ==============  ==============
setup after the tree, flow       -87.5 ps        -78.7 ps
hold after repair, flow          +8.0 ps         -125.6 ps
hold buffers                     6,453           226
setup, flat, SS                  -145.9 ps       -80.7 ps
hold, flat, SS                   +2.3 ps         -27.9 ps
hold, flat, FF                   -31.3 ps        -59.9 ps (total -22,005 ps)
insertion, flat, SS              680 to 886 ps   676 to 900 ps
spread, flat, SS                 206 ps          225 ps
===============================  ==============  ==============

Diagnosis
---------
The collector's paths are gone from the worst setup list: flat setup at SS improved by 65 ps, and
the worst paths now end at the enables of the register file's and the broadcast's gates.

The hold repair stopped on its first endpoint.
``scan_en`` reaches the reset synchronizer's first stage at 511 ps at FF, while that flop's clock
arrives at 620 ps: its branch of the stock tree (``clk_regs``) carries 19 delay buffers to match the
gated branches, and a wire buffer of 79 ps at its end.
The input's budget is counted from the mean arrival (421 ps at FF), so the flop 200 ps later than the
mean needs 126 ps of buffers on a net whose setup has ten cycles to spare; the repair inserted and
removed buffers there for 6,260 passes and gave up with 4,960 endpoints found at the start.
top-09-cts had the same kind of endpoint (``u_regs.u_request_sync.stage1``, -108.7 ps) and repaired
it, so the stall depends on where placement put the synchronizer.

Both runs show that the stock tree of the spine, not the constraints, sets the hold work: the flops
of one clock spread over 200 to 225 ps, against 100 ps allowed, and the plan's window of 475 to 575 ps
is missed by 100 to 325 ps.
The tree builder places the 105 clock gates' clock pins at the level of the registers (about 530 ps
at SS), adds each gate (40 to 150 ps for an ICGx1 with 4 to 18 fF) and its subtree on top, and then
pads the ungated registers with delay buffers to that depth.
The way to the window is a spine tree of the project's own, like the tiles' branch: the gates' clock
pins tapped early on an H-tree, so that the gated registers arrive with the ungated ones, and the
port's path to the root shortened.
This run's databases are kept as the starting point; its global route was not run.
