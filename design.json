{
  "top": "cqm_top",
  "files": [
    "rtl/cqm_pkg.sv",
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_sync.sv",
    "rtl/cqm_reset_sync.sv",
    "rtl/cqm_flow_ram.sv",
    "rtl/cqm_port_ram.sv",
    "rtl/cqm_ecc_counters.sv",
    "rtl/cqm_bank_input.sv",
    "rtl/cqm_coalesce.sv",
    "rtl/cqm_lookup.sv",
    "rtl/cqm_bank.sv",
    "rtl/cqm_pipe.sv",
    "rtl/cqm_lane_fifo.sv",
    "rtl/cqm_ingress.sv",
    "rtl/cqm_concentrator.sv",
    "rtl/cqm_reg_port.sv",
    "rtl/cqm_reg_block.sv",
    "rtl/cqm_reset_ctrl.sv",
    "rtl/cqm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqm_top_tb",
    "files": [
      "model/cqm_model.sv",
      "tb/cqm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=backpressure",
      "+test=reg_rmw",
      "+test=reg_slots",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_phase",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=input_drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cqm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "cqm_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cqm_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
