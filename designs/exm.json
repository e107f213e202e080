{
  "top": "exm",
  "files": [
    "rtl/exm_pkg.sv",
    "rtl/exm.sv",
    "rtl/exm_bank.sv",
    "rtl/exm_bank_hash.sv",
    "rtl/exm_bank_way.sv",
    "rtl/exm_clock_gate.sv",
    "rtl/exm_core.sv",
    "rtl/exm_core_age.sv",
    "rtl/exm_core_arbiter.sv",
    "rtl/exm_core_clear.sv",
    "rtl/exm_core_context.sv",
    "rtl/exm_core_insert.sv",
    "rtl/exm_core_issue.sv",
    "rtl/exm_core_locks.sv",
    "rtl/exm_core_merge.sv",
    "rtl/exm_core_queue.sv",
    "rtl/exm_core_response.sv",
    "rtl/exm_core_scanner.sv",
    "rtl/exm_counters.sv",
    "rtl/exm_regs.sv",
    "rtl/exm_reset_sync.sv",
    "rtl/exm_result_ram.sv",
    "rtl/exm_ring_node.sv",
    "rtl/exm_ring_target.sv",
    "rtl/exm_sync.sv",
    "rtl/exm_way_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exm_tb",
    "files": [
      "tb/exm_tb_pkg.sv",
      "tb/exm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash_vectors.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=table_full",
      "+test=oneshot",
      "+test=ecc",
      "+test=staging",
      "+test=registers",
      "+test=aging",
      "+test=scanner_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/exm_model.py",
  "macros": [
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram7_2048x39"
    },
    {
      "name": "exm_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/exm/config.mk",
    "sdc": [
      "constraints/exm.func.sdc",
      "constraints/exm.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
