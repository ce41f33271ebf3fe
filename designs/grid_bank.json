{
  "top": "grid_bank",
  "files": [
    "rtl/fhtx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_port.sv",
    "rtl/bank_array.sv",
    "rtl/bfp_compress.sv",
    "rtl/grid_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fhtx_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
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
      "rtl/fhtx.sv",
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
    "instance": "dut.u_bank0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grid_bank/config.mk",
    "sdc": [
      "constraints/grid_bank.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
