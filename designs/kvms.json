{
  "top": "kvms",
  "files": [
    "rtl/kvms_pkg.sv",
    "rtl/kvms.sv",
    "rtl/kvms_arbiter.sv",
    "rtl/kvms_bank.sv",
    "rtl/kvms_bank_ctrl.sv",
    "rtl/kvms_clock_gate.sv",
    "rtl/kvms_clock_mux.sv",
    "rtl/kvms_desc_if.sv",
    "rtl/kvms_ecc_decode.sv",
    "rtl/kvms_ecc_encode.sv",
    "rtl/kvms_gather.sv",
    "rtl/kvms_multicast.sv",
    "rtl/kvms_pt_ecc.sv",
    "rtl/kvms_reset_sync.sv",
    "rtl/kvms_return_mux.sv",
    "rtl/kvms_return_queue.sv",
    "rtl/kvms_sram_256x32.sv",
    "rtl/kvms_sram_256x64.sv",
    "rtl/kvms_write_if.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "kv_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "kv_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kvms_tb",
    "files": [
      "tb/kvms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mixed.hex",
      "tests/cases/mixed_slow.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=traffic",
      "+test=fence",
      "+test=table",
      "+test=ecc",
      "+test=credits",
      "+test=enable",
      "+test=reset",
      "+test=mixed",
      "+test=mixed +slow +case=tests/cases/mixed_slow.hex",
      "+test=fence_early,same_bank,enable_stuck,credit_init_stuck,credit_init_wrap,enable_behind_set,reenable,reset_edge,credit_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kvms_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "kvms_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvms/kvms.mk",
    "sdc": [
      "constraints/kvms.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
