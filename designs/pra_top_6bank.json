{
  "top": "pra_top_6bank",
  "files": [
    "build/six_bank/source/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
    "top": "pra_top_tb",
    "files": [
      "build/six_bank/source/model/pra_ref_pkg.sv",
      "build/six_bank/source/tb/pra_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=races",
      "+test=empty_banks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=workload",
      "+test=port_range",
      "+test=commit_gaps",
      "+test=write_buffer",
      "+test=reset_cycles +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/six_bank/source/model/pra_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "pra_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pra_top_func.sdc",
      "constraints/pra_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_allocs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
