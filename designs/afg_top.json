{
  "top": "afg_top",
  "files": [
    "rtl/afg_top.v",
    "rtl/afg_clamp.v",
    "rtl/afg_pwr_seq.v",
    "rtl/afg_host_rx.v",
    "rtl/afg_host_tx.v",
    "rtl/afg_cdc_fifo.v",
    "rtl/afg_cfg.v",
    "rtl/afg_epoch.v",
    "rtl/afg_merge.v",
    "rtl/afg_share.v",
    "rtl/afg_sync.v",
    "rtl/afg_icg.v",
    "rtl/afg_port.v",
    "rtl/afg_intake.v",
    "rtl/afg_engine.v",
    "rtl/afg_export.v",
    "rtl/afg_mbist.v",
    "rtl/afg_hist_ram.v",
    "rtl/afg_topk_ram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afg_tb",
    "files": [
      "tb/afg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flood",
      "+test=maxlen",
      "+test=backpressure",
      "+test=merge",
      "+test=config",
      "+test=power",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset_cdc +seed=3",
      "+test=mbist,mbist_walk,mbist_edge,mbist_power",
      "+test=topk"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/afg_model.py",
  "macros": [
    "afg_port",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afg_top/setup.tcl",
    "sdc": [
      "constraints/afg_top.func.sdc",
      "constraints/afg_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
