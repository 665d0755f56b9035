{
  "top": "typhoon_dpd",
  "files": [
    "rtl/adapt_control.sv",
    "rtl/adapt_memory_mux.sv",
    "rtl/apb_bridge.sv",
    "rtl/bank_control.sv",
    "rtl/capture.sv",
    "rtl/capture_ram.sv",
    "rtl/carry_save_compressor.sv",
    "rtl/cfr_magnitude.sv",
    "rtl/cfr_multiply.sv",
    "rtl/cfr_stage.sv",
    "rtl/clip_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_hold.sv",
    "rtl/clock_mux.sv",
    "rtl/core_handshake.sv",
    "rtl/core_registers.sv",
    "rtl/correlator.sv",
    "rtl/correlator_accumulate.sv",
    "rtl/correlator_basis.sv",
    "rtl/correlator_mac.sv",
    "rtl/correlator_magnitude.sv",
    "rtl/correlator_multiply.sv",
    "rtl/correlator_round.sv",
    "rtl/correlator_select.sv",
    "rtl/divider.sv",
    "rtl/dpd.sv",
    "rtl/dpd_tap.sv",
    "rtl/drain_control.sv",
    "rtl/feedthrough.sv",
    "rtl/frame_counter.sv",
    "rtl/gain_table_ram.sv",
    "rtl/gram_ram.sv",
    "rtl/input_stage.sv",
    "rtl/orx_fifo.sv",
    "rtl/output_stage.sv",
    "rtl/pulse_generator.sv",
    "rtl/rate_control.sv",
    "rtl/recip_sqrt.sv",
    "rtl/recip_sqrt_table.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sideband_delay.sv",
    "rtl/solver.sv",
    "rtl/solver_lane.sv",
    "rtl/solver_multiplier.sv",
    "rtl/sync_bit.sv",
    "rtl/test_clock_mux.sv",
    "rtl/typhoon_dpd.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_wb",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_nb",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    },
    {
      "port": "clk_orx",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "typhoon_dpd_tb",
    "files": [
      "tb/typhoon_dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=resets",
      "+test=peaks",
      "+test=capture_errors",
      "+test=idle_capture",
      "+test=no_feedback",
      "+test=dead_pll",
      "+test=registers",
      "+test=adapt_aborts",
      "+test=solver_errors",
      "+test=strong_feedback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/typhoon_dpd.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/typhoon_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 76
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Joint Crest Factor Reduction and Digital Predistortion for Power Amplifiers Linearization Based on Clipping-and-Bank-Filtering"
    ]
  }
}
