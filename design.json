{
  "top": "fhtx",
  "files": [
    "rtl/fhtx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_port.sv",
    "rtl/bank_array.sv",
    "rtl/bfp_compress.sv",
    "rtl/grid_bank.sv",
    "rtl/grid_write.sv",
    "rtl/section_store.sv",
    "rtl/symbol_clock.sv",
    "rtl/desc_release.sv",
    "rtl/section_walker.sv",
    "rtl/gather.sv",
    "rtl/lane_buffer.sv",
    "rtl/byte_packer.sv",
    "rtl/framer.sv",
    "rtl/ahb_regs.sv",
    "rtl/fhtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    }
  ],
  "bench": {
    "top": "fhtx_tb",
    "files": [
      "tb/fhtx_link_monitor.sv",
      "tb/fhtx_ahb_master.sv",
      "tb/fhtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=width8",
      "+test=width9",
      "+test=stall",
      "+test=limits",
      "+test=cplane",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=conflicts",
      "+test=late_write",
      "+test=store"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "grid_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhtx/config.mk",
    "sdc": [
      "constraints/fhtx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
