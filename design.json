{
  "top": "dfe_engine",
  "files": [
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/sync_2ff.sv",
    "rtl/reset_pass.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_switch.sv",
    "rtl/revision_field.sv",
    "rtl/sram_2clk.sv",
    "rtl/ctle_prefix_level.sv",
    "rtl/ctle.sv",
    "rtl/dfe.sv",
    "rtl/lms.sv",
    "rtl/engine_control.sv",
    "rtl/equalizer.sv",
    "rtl/input_buffer.sv",
    "rtl/output_buffer.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/test_access_port.sv",
    "rtl/memory_bist.sv",
    "rtl/dfe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dig_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dig_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_engine_tb",
    "files": [
      "tb/dfe_model_pkg.sv",
      "tb/dfe_engine_tb.sv"
    ],
    "inc": [],
    "defines": {
      "EXPECTED_REVISION": "4"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=adaptation",
      "+test=coefficients",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_dig",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=reset_test_mode",
      "+test=mbist",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ui_per_cycle",
    "claimed": 15.876
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
