{
  "top": "exu",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/exu_residue.sv",
    "rtl/exu_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/exu_regfile.sv",
    "rtl/exu_operand.sv",
    "rtl/exu_alu.sv",
    "rtl/exu_checker.sv",
    "rtl/exu_mdu*.sv",
    "rtl/exu_dispatch.sv",
    "rtl/exu_lsu.sv",
    "rtl/exu_errcap.sv",
    "rtl/exu_ring.sv",
    "rtl/exu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.998,
      "target_ns": 5.998
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "exu_tb",
    "files": [
      "model/exu_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ring_period_ns=50",
      "+test=random +seed=1 +ring_period_ns=50",
      "+test=random +seed=2 +ring_period_ns=50",
      "+test=random +seed=3 +ring_period_ns=50",
      "+test=corners +ring_period_ns=50",
      "+test=hazards +ring_period_ns=50",
      "+test=sustained +ring_period_ns=50",
      "+test=inject +ring_period_ns=50",
      "+test=ring +ring_period_ns=50",
      "+test=reset_core +ring_period_ns=50",
      "+test=reset_ring +ring_period_ns=50",
      "+test=datapath +ring_period_ns=50"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/exu_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/exu_ihp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_alu_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Concurrent Error-Detecting Codes for Arithmetic Processors, Lim, NASA Ames, 1979"
    ]
  }
}
