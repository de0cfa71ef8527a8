{
  "top": "cau",
  "files": [
    "rtl/cau_pkg.sv",
    "rtl/cau_fp_schedule_pkg.sv",
    "rtl/cau.sv",
    "rtl/cau_ahb_slave.sv",
    "rtl/cau_attr_bank.sv",
    "rtl/cau_attr_store.sv",
    "rtl/cau_clock_gate.sv",
    "rtl/cau_fma.sv",
    "rtl/cau_fp_seq.sv",
    "rtl/cau_intake.sv",
    "rtl/cau_matrix_cache.sv",
    "rtl/cau_mem_port.sv",
    "rtl/cau_operand_file.sv",
    "rtl/cau_pending.sv",
    "rtl/cau_query.sv",
    "rtl/cau_recip.sv",
    "rtl/cau_regs.sv",
    "rtl/cau_reset_sync.sv",
    "rtl/cau_sram_256x64.sv",
    "rtl/cau_sram_64x256.sv",
    "rtl/cau_sram_64x28.sv",
    "rtl/cau_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cau_tb",
    "files": [
      "tb/cau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bank,shared_bank",
      "+test=core_reset,reset_edge",
      "+test=fabric_reset",
      "+test=ahb_core_reset",
      "+test=matrix_alias",
      "+test=query_stream",
      "+test=visibility",
      "+test=invalidate",
      "+test=credits,stale_return",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cau_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "fma_slot_cycles",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
