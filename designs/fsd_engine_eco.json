{
  "top": "fsd_engine",
  "files": [
    "rtl/fsd_pkg.sv",
    "rtl/fsd_clock_gate.sv",
    "rtl/fsd_sram_64x256.sv",
    "rtl/fsd_sram_128x64.sv",
    "rtl/fsd_tile_buffer.sv",
    "rtl/fsd_engine_ctrl.sv",
    "rtl/fsd_expander.sv",
    "rtl/fsd_descent_stage.sv",
    "rtl/fsd_list_llr.sv",
    "rtl/fsd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.877,
      "target_ns": 0.877
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fsd_top_tb",
    "files": [
      "rtl/fsd_sync.sv",
      "rtl/fsd_reset_sync.sv",
      "rtl/fsd_reset_ctrl.sv",
      "rtl/fsd_stream_in.sv",
      "rtl/fsd_deal.sv",
      "rtl/fsd_merge.sv",
      "rtl/fsd_apb_regs.sv",
      "rtl/fsd_top.sv",
      "tb/fsd_axis_checker.sv",
      "tb/fsd_apb_checker.sv",
      "tb/fsd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_engine[0].u_engine",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +case=framing +seed=3",
      "+test=short_tiles",
      "+test=framing",
      "+test=cfg_change +seed=5",
      "+test=modulations",
      "+test=modulations +case=clamp",
      "+test=ring",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=11",
      "+test=reset_min +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_status +seed=17"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/fsd_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
