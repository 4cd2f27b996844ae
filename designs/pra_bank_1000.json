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
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/counter_clear/source/rtl/pra_top.v",
      "build/counter_clear/source/rtl/pra_clock_mux.v",
      "build/counter_clear/source/rtl/pra_config.v",
      "build/counter_clear/source/rtl/pra_decide.v",
      "build/counter_clear/source/rtl/pra_delay.v",
      "build/counter_clear/source/rtl/pra_grant.v",
      "build/counter_clear/source/rtl/pra_hash.v",
      "build/counter_clear/source/rtl/pra_intake.v",
      "build/counter_clear/source/rtl/pra_issue.v",
      "build/counter_clear/source/rtl/pra_match.v",
      "build/counter_clear/source/rtl/pra_pick.v",
      "build/counter_clear/source/rtl/pra_reset_sync.v",
      "build/counter_clear/source/rtl/pra_ring_node.v",
      "build/counter_clear/source/rtl/pra_status.v",
      "build/counter_clear/source/rtl/pra_sync.v",
      "build/counter_clear/source/model/pra_ref_pkg.sv",
      "build/counter_clear/source/tb/pra_top_tb.sv"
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
  "model": "build/counter_clear/source/model/pra_ref_pkg.sv",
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
