{
  "top": "bier_replicator",
  "files": [
    "rtl/common/bier_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/fwd_engine/*.sv",
    "rtl/replica_arbiter/*.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/bier_replicator/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bier_replicator_tb",
    "files": [
      "tb/bier_model_pkg.sv",
      "tb/bier_stimulus_pkg.sv",
      "tb/bier_replicator_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=conflicts",
      "+test=errors",
      "+test=overlap",
      "+test=stalls",
      "+test=reads",
      "+test=drops",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fairness"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bier_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fwd_engine",
    "replica_arbiter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bier_replicator/setup.tcl",
    "sdc": [
      "constraints/bier_replicator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
