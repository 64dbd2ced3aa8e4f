{
  "top": "nbr_table",
  "files": [
    "rtl/nbr_pkg.sv",
    "rtl/nbr_clock_gate.sv",
    "rtl/nbr_late_select.sv",
    "rtl/nbr_reset_sync.sv",
    "rtl/nbr_sram_bank.sv",
    "rtl/nbr_sram_reorder.sv",
    "rtl/nbr_rotation.sv",
    "rtl/nbr_port_front.sv",
    "rtl/nbr_request_xbar.sv",
    "rtl/nbr_bank.sv",
    "rtl/nbr_response_xbar.sv",
    "rtl/nbr_tag_delay.sv",
    "rtl/nbr_reorder.sv",
    "rtl/nbr_config_agent.sv",
    "rtl/nbr_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nbr_table_tb",
    "files": [
      "tb/nbr_tb_pkg.sv",
      "tb/nbr_table_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=counters",
      "+test=race",
      "+test=saturate",
      "+test=protocol",
      "+test=reset",
      "+test=hotbank",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nbr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nbr_table_func.sdc"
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
