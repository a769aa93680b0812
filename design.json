{
  "top": "zastrugi_dba",
  "files": [
    "rtl/zdba_pkg.sv",
    "rtl/zdba_icg.sv",
    "rtl/zdba_clock_mux.sv",
    "rtl/zdba_delay_line.sv",
    "rtl/zdba_clock_buffer.sv",
    "rtl/zdba_sync2.sv",
    "rtl/zdba_scan_out_gate.sv",
    "rtl/zdba_sram_128x64.sv",
    "rtl/zdba_sram_256x128.sv",
    "rtl/zdba_clock_reset.sv",
    "rtl/zdba_ahb_slave.sv",
    "rtl/zdba_cfg_cdc.sv",
    "rtl/zdba_regs.sv",
    "rtl/zdba_llid_store.sv",
    "rtl/zdba_intake.sv",
    "rtl/zdba_sizer.sv",
    "rtl/zdba_search_lane.sv",
    "rtl/zdba_search_combine.sv",
    "rtl/zdba_timeline.sv",
    "rtl/zdba_grant_out.sv",
    "rtl/zastrugi_dba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zdba_tb",
    "files": [
      "tb/zdba_ref_model.sv",
      "tb/zdba_tb_if.sv",
      "tb/zdba_bench.sv",
      "tb/zdba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sweep",
      "+test=channels",
      "+test=backpressure",
      "+test=config",
      "+test=horizon",
      "+test=resets",
      "+test=shift",
      "+test=scan",
      "+test=credits",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/zdba_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zastrugi_dba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
