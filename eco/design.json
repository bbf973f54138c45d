{
  "top": "txg",
  "files": [
    "build/eco/src/rtl/txg_sync.v",
    "build/eco/src/rtl/txg_reset_sync.v",
    "build/eco/src/rtl/txg_clock_gate.v",
    "build/eco/src/rtl/txg_regfile_32x46.v",
    "build/eco/src/rtl/txg_regfile_64x64.v",
    "build/eco/src/rtl/txg_regfile_128x64.v",
    "build/eco/src/rtl/txg_sram_256x128.v",
    "build/eco/src/rtl/txg_desc_register.v",
    "build/eco/src/rtl/txg_desc_in.v",
    "build/eco/src/rtl/txg_splitter.v",
    "build/eco/src/rtl/txg_tracker.v",
    "build/eco/src/rtl/txg_issuer.v",
    "build/eco/src/rtl/txg_order.v",
    "build/eco/src/rtl/txg_event.v",
    "build/eco/src/rtl/txg_paybuf_slice.v",
    "build/eco/src/rtl/txg_paybuf.v",
    "build/eco/src/rtl/txg_stitcher.v",
    "build/eco/src/rtl/txg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ev_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ev_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txg_tb",
    "files": [
      "build/eco/src/tb/txg_model.sv",
      "build/eco/src/tb/txg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=queues",
      "+test=faults",
      "+test=pause",
      "+test=order",
      "+test=banks",
      "+test=resets",
      "+test=tags",
      "+test=cdc_resets",
      "+test=registers",
      "+test=short"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/txg_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/txg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_line_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
