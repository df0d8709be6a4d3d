{
  "top": "sxe",
  "files": [
    "rtl/sxe_pkg.sv",
    "rtl/sxe.sv",
    "rtl/sxe_axil_regs.sv",
    "rtl/sxe_band_control.sv",
    "rtl/sxe_bank_arbiter.sv",
    "rtl/sxe_bank_capture.sv",
    "rtl/sxe_bilinear.sv",
    "rtl/sxe_clock_gate.sv",
    "rtl/sxe_counters.sv",
    "rtl/sxe_field_lane.sv",
    "rtl/sxe_field_load.sv",
    "rtl/sxe_field_unit.sv",
    "rtl/sxe_field_window.sv",
    "rtl/sxe_gather.sv",
    "rtl/sxe_lanes.sv",
    "rtl/sxe_occlusion.sv",
    "rtl/sxe_sram_256x128.sv",
    "rtl/sxe_sram_256x34.sv",
    "rtl/sxe_stream_in.sv",
    "rtl/sxe_stream_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sxe_tb",
    "files": [
      "tb/sxe_tb.sv",
      "tb/sxe_tb_sink.sv",
      "tb/sxe_tb_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=conflicts",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=edges",
      "+test=directed",
      "+test=reset_core,reset_behind,reset_twice,reset_hold,reset_edge,reset_random,reset_disabled,reset_storm,reset_wait +seed=5",
      "+test=reset_ctl",
      "+test=reset_both +seed=2",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sxe_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x34",
      "model": "models/fakeram7_256x34.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sxe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
