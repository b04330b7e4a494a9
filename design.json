{
  "top": "pbuf_slice",
  "files": [
    "rtl/pbuf_scrub.sv",
    "rtl/pbuf_sched.sv",
    "rtl/pbuf_rowpar.sv",
    "rtl/pbuf_ingress.sv",
    "rtl/pbuf_egress.sv",
    "rtl/pbuf_csr.sv",
    "rtl/pbuf_sync.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_clock_mux.sv",
    "rtl/pbuf_clocking.sv",
    "rtl/pbuf_check.sv",
    "rtl/pbuf_sram_64x256.sv",
    "rtl/pbuf_sram_256x128.sv",
    "rtl/pbuf_store.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_bank.sv",
    "rtl/core_pll.sv",
    "rtl/pbuf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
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
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "pll_rst",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "tb/pbuf_tb_pkg.sv",
      "tb/pbuf_reuse_check.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls,scrubhold,scrubstall,scrublock",
      "+test=phases,phases3",
      "+test=scrub,scrubstart,scrubload,scrublock256",
      "+test=cancel",
      "+test=failmask,failmask_zero",
      "+test=csr,inject_other,rearm,testmode,lasterr",
      "+test=pllready,resets,relock",
      "+test=ordering,rowreuse",
      "+test=wqfull",
      "+test=ingress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbuf_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "core_pll",
    "pbuf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/pbuf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
