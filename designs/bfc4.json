{
  "top": "bfc4",
  "files": [
    "rtl/bfc_pkg.sv",
    "rtl/bfc_sync.sv",
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_reset.sv",
    "rtl/bfc_input.sv",
    "rtl/bfc_ctrl_counter.sv",
    "rtl/bfc_ring_node.sv",
    "rtl/bfc_core_regs.sv",
    "rtl/bfc_lane_config.sv",
    "rtl/bfc_control.sv",
    "rtl/bfc_mac.sv",
    "rtl/bfc_requant.sv",
    "rtl/bfc_sine_table.sv",
    "rtl/bfc_nco.sv",
    "rtl/bfc_halfband.sv",
    "rtl/bfc_resampler.sv",
    "rtl/bfc_symbol_timing.sv",
    "rtl/bfc_word_assembly.sv",
    "rtl/bfc_sram.sv",
    "rtl/bfc_lane_channel.sv",
    "rtl/bfc_lane.sv",
    "rtl/bfc_symbol_status.sv",
    "rtl/bfc_read_path.sv",
    "rtl/bfc.sv",
    "rtl/bfc4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bfc_tb",
    "files": [
      "tb/bfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_lanes4",
      "+test=latency_lanes4",
      "+test=reset_lanes4",
      "+test=commit_lanes4",
      "+test=numerology_lanes4",
      "+test=reads_lanes4",
      "+test=arith_lanes4",
      "+test=strobe_lanes4",
      "+test=ring_lanes4",
      "+test=status_lanes4",
      "+test=subframe_lanes4",
      "+test=halfband_lanes4"
    ],
    "defines": [
      "BENCH_LANES=4",
      "BENCH_TOP=bfc4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_antenna_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
