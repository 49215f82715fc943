{
  "top": "zfw",
  "files": [
    "rtl/zfw_clock_gate.sv",
    "rtl/zfw_reset_sync.sv",
    "rtl/zfw_sram.sv",
    "rtl/zfw_forward.sv",
    "rtl/zfw_ingress.sv",
    "rtl/zfw_control.sv",
    "rtl/zfw_bank_switch.sv",
    "rtl/zfw_gram.sv",
    "rtl/zfw_normalize.sv",
    "rtl/zfw_rsqrt.sv",
    "rtl/zfw_factor_cell.sv",
    "rtl/zfw_factor_sequencer.sv",
    "rtl/zfw_factor.sv",
    "rtl/zfw_expansion_lane.sv",
    "rtl/zfw_expansion_round.sv",
    "rtl/zfw_expansion.sv",
    "rtl/zfw_weight_out.sv",
    "rtl/zfw_axi_regs.sv",
    "rtl/zfw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01726,
      "target_ns": 1.01726
    },
    {
      "port": "axi_clk",
      "period_ns": 2.03451,
      "target_ns": 2.03451
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zfw_tb",
    "files": [
      "tb/zfw_tb.sv",
      "tb/zfw_tb_reset_model.sv",
      "tb/zfw_tb_east_monitor.sv",
      "tb/zfw_tb_axi_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=config",
      "+test=stall",
      "+test=corner",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_length",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zfw_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
