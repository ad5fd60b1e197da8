{
  "top": "tpe",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram_256x128.sv",
    "rtl/tpe_sram_64x256.sv",
    "rtl/tpe_sram_256x34.sv",
    "rtl/tpe_conn_state.sv",
    "rtl/tpe_marker_strip.sv",
    "rtl/tpe_split_table.sv",
    "rtl/tpe_crc32c.sv",
    "rtl/tpe_pay_pack.sv",
    "rtl/tpe_framing.sv",
    "rtl/tpe_stream.sv",
    "rtl/tpe_region_cache.sv",
    "rtl/tpe_protect.sv",
    "rtl/tpe_pagelist_cache.sv",
    "rtl/tpe_hold_queue.sv",
    "rtl/tpe_miss_slot.sv",
    "rtl/tpe_miss.sv",
    "rtl/tpe_placement.sv",
    "rtl/tpe_lookup.sv",
    "rtl/tpe_regs_axil.sv",
    "rtl/tpe_regs_core.sv",
    "rtl/tpe_regs_counters.sv",
    "rtl/tpe_regs_events.sv",
    "rtl/tpe_regs.sv",
    "rtl/tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tpe_tb",
    "files": ["tb/tpe_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=errors",
      "+test=split",
      "+test=pages",
      "+test=inval",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
