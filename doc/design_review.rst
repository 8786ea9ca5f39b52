Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan.
Each finding below is a failing case that they worked through the plan, with the fix that the plan
and this specification now carry and the test or run that covers it.
A second set of cases (R1 to R6) came from a later reading of the plan and the requirements.
A finding is closed only when the named test or run exists and passes, and the last column says
where that stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The last weight beat of a block was written into the shadow on the swap edge, so lane 3 used stale
       metadata and scale in every K-block.
     - high
     - Beat j of K-block kb+1 reaches T0 with row j of kb, and the weight buffers idle on row 7, so the
       shadow is complete one edge before every swap.
     - Lane assertion on every swap edge, bench run ``gemm`` (distinct metadata and scale in every lane and
       block).
   * - O2
     - Rows still in the pipeline after a swap picked up the next block's weights and scale.
     - medium
     - The 16 weights are registered at L1 and both scales travel with the row to L7.
     - Bench run ``gemm`` compared bit for bit with the model.
   * - L1
     - A root clock gate closed during reset, so a tile kept stale valid bits and weight beat counts.
     - high
     - Every gate's enable is ORed with its domain's reset, and the ``rst_n`` minimum covers the
       synchronizer and the reset pipeline to the tiles. A tile's root gate opens no earlier than the
       edge on which the tile's input register takes the reset, so a disabled tile takes no row from its
       frozen state.
     - Bench runs ``reset`` (``rst_n`` mid-run with tiles disabled, then a fresh GEMM) and
       ``reset_slot`` (``rst_n`` in each cycle of a slot beside a disabled tile), and the bench's
       check that every gate passes each edge on which its registers are reset, in every run.
   * - L2
     - A registered ``res_ready`` let a tile send after the capture register had filled, so rows were lost
       or repeated.
     - high
     - ``res_ready`` grants one capture buffer entry per cycle, the four-entry buffers count grants still
       in flight, and an assertion checks that none overflows.
     - Bench run ``stall`` (random ``m_res_axis_tready`` at K_BLOCKS 1 and 32).
   * - L3
     - The register port could acknowledge during a core reset, or repeat a START after it.
     - high
     - The front end sees a synchronized copy of the core reset, holds an unacknowledged access and sends
       it again after the reset.
     - Bench run ``reset`` (``rst_n``, ``reg_rst_n`` and both in each cycle of a register transfer) and
       the unit bench of ``tcu_regs``.
   * - L4
     - The weight image load lay outside the throughput window, and a START during a load mixed slabs.
     - medium
     - A START arms the sequencer, which waits for a complete image and a full bank, and a wrong image
       length sets ``IMAGE_LENGTH``.
     - Bench runs ``workload`` (``FIGURE macs_per_cycle``) and ``errors``.
   * - L5
     - A stream handshake completed on the first edge of a reset.
     - medium
     - Ready and valid outputs and ``reg_ack`` are ANDed with the synchronizer output, and the
       specification states which edges may still carry a transfer.
     - Bench run ``reset`` (port assertions through every reset).
   * - B1
     - A clock budget split by level gave 200 to 250 ps of skew at every tile boundary.
     - high
     - One arrival window for every flop of the unit, the top's flops delayed to the tiles' mean
       arrival, a tile tree built by the project's own script (``flow/tile/clock_tree.tcl``), and the
       top's gate branches aligned again to the tiles on the routed database
       (``flow/top/eco_clock.tcl``).
     - ``make flat-clock`` on the finished top of top-19-route after its route repair, with the tiles
       of signoff-tile-07: every flop 508.9 to 678.6 ps at SS, spread 169.8 ps, the tiles' flops 538.4
       to 585.5 ps (484.4 to 659.1 ps before the repair). Fails on the top's own branches. Sign-off's
       own clock check passes on that top (signoff-top-04: clock-pin slew 42.4 ps at TT, port skew
       49.1 ps against 50 ps).
       On top-21-route's detailed route before any repair, with the tiles of signoff-tile-09: every flop
       517.0 to 652.3 ps at SS, spread 135.3 ps (runs/top-21-route.rst), and sign-off's clock check
       fails on ten clock pins at 199.1 ps (signoff-top-06).
       The route repair's passes on that route made it worse (506.6 to 725.1 ps and 556.6 to 797.8 ps,
       runs/top-21-eco.rst). With the tiles' branch rows above the SRAMs (ffe3799), top-23 at global
       route reads the tiles' flops 511.9 to 576.1 ps and the unit 511.9 to 679.1 ps at SS, spread
       167.2 ps (estimates, runs/top-23-grt.rst), and routed and extracted the unit 513.1 to 704.6 ps
       (runs/top-23-route.rst). top-25, with 20 um weight channels and gates split at their SRAMs,
       routed and extracted before any repair: every flop 522.2 to 661.9 ps at SS, spread 139.7 ps
       (runs/top-25-route.rst). top-26, whose tree gives every side of an SRAM and every far register
       a clone of its own, reads 515.7 to 598.2 ps at SS (spread 82.5 ps) and 368.7 to 427.6 ps at FF
       (58.9 ps) at global route (estimates, runs/top-26-grt.rst); routed and extracted before any
       repair, 514.9 to 610.7 ps at SS, spread 95.8 ps (93.1 ps at FF), the top's own flops within
       514.9 to 594.8 ps and only tiles 2 and 3 over 600 ps, from coupling on the western half of the
       tiles' branch (runs/top-26-route.rst). top-27, with the project's clock nets at twice the
       spacing, routed and extracted before any repair: 488.7 to 565.5 ps at SS, spread 76.7 ps
       and 351.8 to 405.7 ps at FF, spread 53.9 ps (runs/top-27-grt.rst), inside the window at both
       corners. top-28, rebuilt from synthesis on the mended reset RTL, routed and extracted before any
       repair: 486.1 to 556.7 ps at SS, spread 70.6 ps, and 348.2 to 411.8 ps at FF, spread 63.7 ps,
       in func and shift (runs/top-28-route.rst). Stays failing until the repaired and finished top
       passes.
   * - B2
     - A 90 um spine left no room for the macros and the horizontal buses.
     - high
     - The tiles sit flush with the top and bottom edges, so the spine is h + 27.5 tall, and the macros
       stand flush with one spine edge.
     - Global route of the top with its congestion map in runs/.
   * - B3
     - The tile outline assumed too little area per cell.
     - medium
     - The tile was sized from the first synthesis as flops x 0.36 um2 plus logic plus 15%, which
       overshot by 8% (53.3% of the core after routing). It is now sized from the routed tile's
       measured cell area at 58%.
     - ``make tile-floorplan-check`` and sign-off's ``die_area_um2`` goal at each level.
   * - B4
     - The SRAM rows risked the top's share of the IR drop.
     - medium
     - Macro-grid straps on M5 and M6 over the SRAMs, bumps taken as 16 um pads.
     - ``signoff`` ir: tile 0.48% VDD and 0.45% VSS (signoff-tile-07), top 1.67% VDD and 1.75% VSS
       (signoff-top-03), estimates on the SRAMs' typical views. signoff-top-04 did not judge ir, because
       its workload stopped on the bench (runs/signoff-top-04.rst); run again on top-19 with the bench
       fixed it read 2.60% on VDD at two row ends beside macros (pir-top19), which the row-end straps of
       1546fed feed. On top-21-route: tile 0.47% and 0.45% (signoff-tile-09), top 1.70% VDD and 1.46%
       VSS (signoff-top-06, before the route repair). Passes.
   * - B5
     - SRAM hold buffers were missing from the top's cell estimate.
     - low
     - SRAM clock pins are placed about 60 ps ahead of their driving registers.
     - Hold at FF in ``signoff`` timing on the finished top of top-19-route (signoff-top-04):
       -37.3 ps on 450 endpoints, 7.429 ns in all, the worst at the collector's hop registers, none at
       an SRAM pin (signoff-top-03: -18.7 ps on 388). On top-21-route before its repair: -20.0 ps on
       338 endpoints, the worst from the activation loader into bank 0's data registers, none at an SRAM
       pin (signoff-top-06). Fails.
   * - R1
     - A second weight image queued behind the first overwrote it before its run started.
     - high
     - ``s_wgt_axis_tready`` is low from the last beat of a complete image to the end of the run that uses
       it, and the end of a run empties the image.
     - Bench run ``errors`` (second image queued behind the first).
   * - R2
     - Stream port delays had no reference consistent with the 475 to 575 ps clock arrival.
     - high
     - Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), the reference
       that the neighbors are balanced to.
     - ``signoff`` timing on the finished top of top-19-route (signoff-top-04): port skew passes
       (49.1 ps against 50 ps), hold at SS misses by 7.1 ps on ``s_wgt_axis_tdata`` into the weight
       loader (8 endpoints). On top-21-route before its repair (signoff-top-06): setup misses by 26.7
       ps on ``s_act_axis_tvalid`` into the activation loader (11 endpoints) and hold at TT by 12.1 ps on
       ``s_wgt_axis_tdata`` (4). Fails.
   * - R3
     - An asynchronously asserted reset pulled ready low inside the fabric's setup window and raised gate
       enables between edges.
     - high
     - Reset assertion is synchronized too, so masks and gate enables change only after a clock edge.
     - Bench run ``reset`` (transfers on the edges up to e+1 complete, none later).
   * - R4
     - BIST and the loaders shared the SRAMs with no ownership rule.
     - high
     - BIST starts only with no run armed or busy, refuses START and both streams while it runs, and
       empties the image and banks.
     - Bench run ``errors`` (BIST during stream traffic, START after BIST).
   * - R5
     - A core reset withdrew an acknowledge and repeated a register write that had completed.
     - high
     - An acknowledged access keeps ``reg_ack`` high through a core reset until ``reg_req`` falls and is
       never sent again.
     - Bench run ``reset`` and the unit bench of ``tcu_regs``.
   * - R6
     - With tiles disabled the collector waited for their rows and hung, and the beat count per row was
       undefined.
     - high
     - Four beats per row in every run, zeros for disabled tiles, and the mask is latched at START.
     - Bench run ``tiles`` (tiles 0 and 2 enabled).
