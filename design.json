{
  "top": "upolu_brx",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_synchronizer.sv",
    "rtl/brx_reset_synchronizer.sv",
    "rtl/brx_sram_128x64.sv",
    "rtl/brx_burst_control.sv",
    "rtl/brx_burst_buffer.sv",
    "rtl/brx_gain_lane.sv",
    "rtl/brx_gain_stage.sv",
    "rtl/brx_estimator_third.sv",
    "rtl/brx_gain_divider.sv",
    "rtl/brx_dc_gain_estimator.sv",
    "rtl/brx_wander_canceller.sv",
    "rtl/brx_ffe_lane.sv",
    "rtl/brx_ffe.sv",
    "rtl/brx_slicer.sv",
    "rtl/brx_nlms_lane.sv",
    "rtl/brx_nlms_engine.sv",
    "rtl/brx_output_register.sv",
    "rtl/brx_datapath.sv",
    "rtl/brx_register_file.sv",
    "rtl/brx_register_port.sv",
    "rtl/upolu_brx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "upolu_brx_tb",
    "files": ["tb/upolu_brx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=silence",
      "+test=wander,wander_gain",
      "+test=nlms",
      "+test=spacing",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=counters",
      "+test=reset_reg_held",
      "+test=reset_clk_held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/upolu_brx.func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
