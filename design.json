{
  "top": "kvsq",
  "files": [
    "rtl/kvsq_pkg.sv",
    "rtl/kvsq_sync.sv",
    "rtl/kvsq_clock_gate.sv",
    "rtl/kvsq_bank.sv",
    "rtl/kvsq_cdc.sv",
    "rtl/kvsq_apb.sv",
    "rtl/kvsq_select.sv",
    "rtl/kvsq_slice.sv",
    "rtl/kvsq_cam.sv",
    "rtl/kvsq_enq.sv",
    "rtl/kvsq_ctl.sv",
    "rtl/kvsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kvsq_tb",
    "files": [
      "model/fakeregfile_64x64.sv",
      "model/kvsq_model.sv",
      "tb/kvsq_tb_pkg.sv",
      "tb/kvsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mix +seed=2",
      "+test=checkpoints +seed=3",
      "+test=forwarding +seed=4",
      "+test=drain +seed=5",
      "+test=guard +seed=6",
      "+test=enqueue +seed=7",
      "+test=registers +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_register +seed=10 +apb_period_ns=9.97",
      "+test=reset_both +seed=11 +apb_period_ns=10.03",
      "+test=recovery +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kvsq_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kvsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_latency_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
