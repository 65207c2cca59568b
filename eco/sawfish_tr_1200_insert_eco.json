{
  "top": "sawfish_tr",
  "files": [
    "build/insert/source/rtl/apb_bridge.sv",
    "build/insert/source/rtl/capture_buffer.sv",
    "build/insert/source/rtl/capture_control.sv",
    "build/insert/source/rtl/clock_gate.sv",
    "build/insert/source/rtl/clock_mux.sv",
    "build/insert/source/rtl/input_window.sv",
    "build/insert/source/rtl/interpolator.sv",
    "build/insert/source/rtl/loop_filter.sv",
    "build/insert/source/rtl/nco.sv",
    "build/insert/source/rtl/reference_bank.sv",
    "build/insert/source/rtl/register_file.sv",
    "build/insert/source/rtl/reset_sync.sv",
    "build/insert/source/rtl/sawfish_tr.sv",
    "build/insert/source/rtl/sync_cell.sv",
    "build/insert/source/rtl/tap_table.sv",
    "build/insert/source/rtl/timing_detector.sv",
    "build/insert/source/rtl/training_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_apb",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sawfish_tr_tb",
    "files": [
      "build/insert/source/model/sawfish_tr_model_pkg.sv",
      "build/insert/source/tb/sawfish_tr_tb_pkg.sv",
      "build/insert/source/tb/sawfish_tr_tb.sv"
    ],
    "inc": [
      "build/insert/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slips",
      "+test=gaps",
      "+test=tables",
      "+test=training",
      "+test=capture",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=3",
      "+test=apb_errors",
      "+test=aligned_capture",
      "+test=aligned_meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/insert/source/model/sawfish_tr_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sawfish_tr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
