{
  "top": "ldq_top",
  "files": [
    "rtl/ldq_age_older.sv",
    "rtl/ldq_check_compare.sv",
    "rtl/ldq_clock_gate.sv",
    "rtl/ldq_sync.sv",
    "rtl/ldq_sram_32x46.sv",
    "rtl/ldq_way_ram.sv",
    "rtl/ldq_bank_entries.sv",
    "rtl/ldq_bank_insert.sv",
    "rtl/ldq_bank_check.sv",
    "rtl/ldq_bank.sv",
    "rtl/ldq_head_order.sv",
    "rtl/ldq_bank_arbiter.sv",
    "rtl/ldq_insert_skid.sv",
    "rtl/ldq_check_queue.sv",
    "rtl/ldq_router.sv",
    "rtl/ldq_merge.sv",
    "rtl/ldq_retire_flush.sv",
    "rtl/ldq_regport_front.sv",
    "rtl/ldq_regport.sv",
    "rtl/ldq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldq_top_tb",
    "files": [
      "tb/ldq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_set",
      "+test=evict",
      "+test=conflict",
      "+test=flush",
      "+test=stall",
      "+test=reset_traffic",
      "+test=reset_regport",
      "+test=regport",
      "+test=review2",
      "+test=modes",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldq_model.py",
  "macros": [
    "ldq_bank",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ldq_top_func.sdc"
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
