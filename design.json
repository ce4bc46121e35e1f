{
  "top": "brv_top",
  "files": [
    "rtl/brv_pkg.sv",
    "rtl/lib/brv_clkgate.sv",
    "rtl/lib/brv_clkmux.sv",
    "rtl/lib/brv_sync.sv",
    "rtl/lib/brv_reset_sync.sv",
    "rtl/lib/brv_sram_256x128.sv",
    "rtl/lib/brv_sram_64x28.sv",
    "rtl/engine/eng_ingress.sv",
    "rtl/engine/eng_window.sv",
    "rtl/engine/eng_bist.sv",
    "rtl/engine/eng_captab.sv",
    "rtl/engine/eng_order.sv",
    "rtl/engine/eng_slots.sv",
    "rtl/engine/eng_sched.sv",
    "rtl/engine/eng_align.sv",
    "rtl/engine/eng_cmp.sv",
    "rtl/engine/eng_retire.sv",
    "rtl/engine/brv_engine.sv",
    "rtl/top/top_clkrst.sv",
    "rtl/top/top_steer_port.sv",
    "rtl/top/top_steer.sv",
    "rtl/top/top_verdict_queue.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_ahb.sv",
    "rtl/top/top_bist.sv",
    "rtl/top/top_tap.sv",
    "rtl/top/brv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "tck",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brv_tb",
    "files": [
      "tb/brv_model_pkg.sv",
      "tb/brv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=sustained_random",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault",
      "+test=peak",
      "+test=streams",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/brv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "brv_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brv_top.func.sdc"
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
