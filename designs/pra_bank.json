{
  "top": "pra_bank",
  "files": [
    "rtl/pra_bank.v",
    "rtl/pra_bank_*.v",
    "rtl/pra_sram.v",
    "rtl/pra_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pra_top_tb",
    "files": [
      "rtl/pra_top.v",
      "rtl/pra_clock_mux.v",
      "rtl/pra_config.v",
      "rtl/pra_decide.v",
      "rtl/pra_delay.v",
      "rtl/pra_grant.v",
      "rtl/pra_hash.v",
      "rtl/pra_intake.v",
      "rtl/pra_issue.v",
      "rtl/pra_match.v",
      "rtl/pra_pick.v",
      "rtl/pra_reset_sync.v",
      "rtl/pra_ring_node.v",
      "rtl/pra_status.v",
      "rtl/pra_sync.v",
      "model/pra_ref_pkg.sv",
      "tb/pra_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.bank[0].u_bank",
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
  "model": "model/pra_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pra_bank/setup.tcl",
    "sdc": [
      "constraints/pra_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
