{
  "top": "fwd_engine",
  "files": [
    "rtl/common/bier_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/fwd_engine/*.sv"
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
    "sync": true
  },
  "bench": {
    "top": "bier_replicator_tb",
    "files": [
      "rtl/common/reset_synchronizer.sv",
      "rtl/replica_arbiter/*.sv",
      "rtl/bier_replicator/*.sv",
      "tb/bier_model_pkg.sv",
      "tb/bier_stimulus_pkg.sv",
      "tb/bier_replicator_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_engine0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fwd_engine/setup.tcl",
    "sdc": [
      "constraints/fwd_engine_func.sdc"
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
