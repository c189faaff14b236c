{
  "top": "parapet_rxa",
  "files": [
    "rtl/rxa_sync.sv",
    "rtl/rxa_reset_sync.sv",
    "rtl/rxa_reset_bypass.sv",
    "rtl/rxa_reset_clear.sv",
    "rtl/rxa_clock_gate.sv",
    "rtl/rxa_sram_sp256x128.sv",
    "rtl/rxa_sram_2p128x64.sv",
    "rtl/rxa_sram_2p32x46.sv",
    "rtl/rxa_sram_2p64x64.sv",
    "rtl/rxa_timesync.sv",
    "rtl/rxa_ingress.sv",
    "rtl/rxa_msg_table.sv",
    "rtl/rxa_bitmap.sv",
    "rtl/rxa_admission.sv",
    "rtl/rxa_placer.sv",
    "rtl/rxa_egress.sv",
    "rtl/rxa_heap_less.sv",
    "rtl/rxa_heap_level.sv",
    "rtl/rxa_heap_tail.sv",
    "rtl/rxa_heap.sv",
    "rtl/rxa_reqgen.sv",
    "rtl/parapet_rxa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "ts_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parapet_rxa_tb",
    "files": [
      "tb/rxa_tb_pkg.sv",
      "tb/rxa_tb_model.sv",
      "tb/parapet_rxa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.052",
      "+test=latency +period_ns=1.052",
      "+test=backpressure +period_ns=1.052",
      "+test=heap +period_ns=1.052",
      "+test=config +period_ns=1.052",
      "+test=reset_core +period_ns=1.052",
      "+test=reset_ts +period_ns=1.052",
      "+test=reset_min +period_ns=1.052",
      "+test=review +period_ns=1.052",
      "+test=random +period_ns=1.052",
      "+test=random +seed=2 +period_ns=1.052",
      "+test=random +seed=3 +period_ns=1.052"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxa_tb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
