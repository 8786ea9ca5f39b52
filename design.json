{
  "top": "dabke_tcu",
  "files": [
    "rtl/tcu_sync.sv",
    "rtl/tcu_reset_sync.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_sram_256x128.sv",
    "rtl/tcu_sram_256x32.sv",
    "rtl/tcu_compress_4to2.sv",
    "rtl/tcu_leading_zeros.sv",
    "rtl/tcu_fp32_add.sv",
    "rtl/tcu_lane.sv",
    "rtl/tcu_tile.sv",
    "rtl/tcu_regs_front.sv",
    "rtl/tcu_regs.sv",
    "rtl/tcu_bist.sv",
    "rtl/tcu_act_loader.sv",
    "rtl/tcu_wgt_loader.sv",
    "rtl/tcu_act_bank.sv",
    "rtl/tcu_wgt_buffer.sv",
    "rtl/tcu_sequencer.sv",
    "rtl/tcu_broadcast.sv",
    "rtl/tcu_capture_buffer.sv",
    "rtl/tcu_collector.sv",
    "rtl/dabke_tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dabke_tcu_tb",
    "files": [
      "tb/models/icg_cell.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/dabke_tcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gemm +seed=1",
      "+test=special",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=tiles",
      "+test=errors",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset_slot",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "tcu_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
