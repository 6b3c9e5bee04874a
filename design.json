{
  "top": "fulvetta_fpe",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/fpe_sync.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_sram_key.sv",
    "rtl/fpe_sram_record.sv",
    "rtl/fpe_sram_queue.sv",
    "rtl/fpe_reset_sync.sv",
    "rtl/fpe_canon.sv",
    "rtl/fpe_hash.sv",
    "rtl/fpe_lookup.sv",
    "rtl/fpe_tracker.sv",
    "rtl/fpe_update.sv",
    "rtl/fpe_stash.sv",
    "rtl/fpe_insert_engine.sv",
    "rtl/fpe_sweeper.sv",
    "rtl/fpe_table_arbiter.sv",
    "rtl/fpe_flow_table.sv",
    "rtl/fpe_ingress.sv",
    "rtl/fpe_join.sv",
    "rtl/fpe_export.sv",
    "rtl/fpe_counters.sv",
    "rtl/fpe_ring_bridge.sv",
    "rtl/fpe_ring_node.sv",
    "rtl/fulvetta_fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpe_tb",
    "files": [
      "tb/fpe_tb_pkg.sv",
      "tb/fpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/agree.hex"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+1",
      "+test=pipeline",
      "+test=backpressure",
      "+test=sweeper",
      "+test=ring",
      "+test=agree",
      "+test=seeds +seed=2",
      "+test=backpressure +seed=3",
      "+test=sweeper +seed=4",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpe_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/models/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mdesc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
