{
  "top": "wbm",
  "files": [
    "build/eco/rtl/wbm_clock_gate.sv",
    "build/eco/rtl/wbm_sync.sv",
    "build/eco/rtl/wbm_reset_sync.sv",
    "build/eco/rtl/wbm_sram_sp.sv",
    "build/eco/rtl/wbm_sram_tp.sv",
    "build/eco/rtl/wbm_skid_buffer.sv",
    "build/eco/rtl/wbm_out_buffer.sv",
    "build/eco/rtl/wbm_crc32c.sv",
    "build/eco/rtl/wbm_slot_alloc.sv",
    "build/eco/rtl/wbm_ingress.sv",
    "build/eco/rtl/wbm_desc.sv",
    "build/eco/rtl/wbm_drain.sv",
    "build/eco/rtl/wbm_csr_cdc.sv",
    "build/eco/rtl/wbm_group_any.sv",
    "build/eco/rtl/wbm_grant_arb.sv",
    "build/eco/rtl/wbm_gate.sv",
    "build/eco/rtl/wbm_land.sv",
    "build/eco/rtl/wbm_admit.sv",
    "build/eco/rtl/wbm_cpl.sv",
    "build/eco/rtl/wbm_csr.sv",
    "build/eco/rtl/wbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wbm_tb",
    "files": [
      "build/eco/tb/wbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flush",
      "+test=fua",
      "+test=ooo",
      "+test=backpressure",
      "+test=holdup",
      "+test=errors",
      "+test=misuse",
      "+test=core_reset +seed=9",
      "+test=reg_reset +seed=5",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/wbm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completion_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
