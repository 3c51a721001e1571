{
  "top": "echo_slice",
  "files": [
    "rtl/echo_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/quarter_sine.sv",
    "rtl/core_reset.sv",
    "rtl/id_version.sv",
    "rtl/csr_port.sv",
    "rtl/sample_in.sv",
    "rtl/delay_line.sv",
    "rtl/lane.sv",
    "rtl/channel_network.sv",
    "rtl/scatter_ingest.sv",
    "rtl/range_sort.sv",
    "rtl/topk_queue.sv",
    "rtl/tap_alloc.sv",
    "rtl/echo_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_slice_tb",
    "files": [
      "model/echo_model.sv",
      "tb/echo_slice_tb.sv"
    ],
    "inc": [
      "model",
      "rtl"
    ],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=tables",
      "+test=reset_mid_sort",
      "+test=counters",
      "+test=cascade",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset +cfg_period_ns=10",
      "+test=random +seed=1",
      "+test=reset_mid_table",
      "+test=strobe_in_sort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/echo_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sort_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
