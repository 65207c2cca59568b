{
  "top": "sawfish_tr",
  "files": [
    "rtl/apb_bridge.sv",
    "rtl/capture_buffer.sv",
    "rtl/capture_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/input_window.sv",
    "rtl/interpolator.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/reference_bank.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sawfish_tr.sv",
    "rtl/sync_cell.sv",
    "rtl/tap_table.sv",
    "rtl/timing_detector.sv",
    "rtl/training_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "model/sawfish_tr_model_pkg.sv",
      "tb/sawfish_tr_tb_pkg.sv",
      "tb/sawfish_tr_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=apb_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sawfish_tr_model_pkg.sv",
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
