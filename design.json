{
  "top": "alderney_ave",
  "files": [
    "rtl/ave_pkg.sv",
    "rtl/ave_sync.sv",
    "rtl/ave_reset_sync.sv",
    "rtl/ave_clock_gate.sv",
    "rtl/ave_sram_256x128.sv",
    "rtl/ave_sram_256x64.sv",
    "rtl/ave_ingress.sv",
    "rtl/ave_cdc_fifo.sv",
    "rtl/ave_config.sv",
    "rtl/ave_batch_table.sv",
    "rtl/ave_sorter.sv",
    "rtl/ave_request_banks.sv",
    "rtl/ave_packetizer.sv",
    "rtl/ave_element_map.sv",
    "rtl/ave_scatter.sv",
    "rtl/ave_return_banks.sv",
    "rtl/ave_result.sv",
    "rtl/alderney_ave.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "alderney_ave_tb",
    "files": [
      "tb/alderney_ave_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/grouping_cases.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=worstmix",
      "+test=banks",
      "+test=backpressure",
      "+test=reset_host",
      "+test=reset_core",
      "+test=reset_both",
      "+test=malformed",
      "+test=config",
      "+test=random",
      "+test=status_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ave_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_cycles_per_batch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
