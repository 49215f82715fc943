{
  "top": "zfw",
  "files": [
    "build/framing/src/rtl/zfw_clock_gate.sv",
    "build/framing/src/rtl/zfw_reset_sync.sv",
    "build/framing/src/rtl/zfw_sram.sv",
    "build/framing/src/rtl/zfw_forward.sv",
    "build/framing/src/rtl/zfw_ingress.sv",
    "build/framing/src/rtl/zfw_control.sv",
    "build/framing/src/rtl/zfw_bank_switch.sv",
    "build/framing/src/rtl/zfw_gram.sv",
    "build/framing/src/rtl/zfw_normalize.sv",
    "build/framing/src/rtl/zfw_rsqrt.sv",
    "build/framing/src/rtl/zfw_factor_cell.sv",
    "build/framing/src/rtl/zfw_factor_sequencer.sv",
    "build/framing/src/rtl/zfw_factor.sv",
    "build/framing/src/rtl/zfw_expansion_lane.sv",
    "build/framing/src/rtl/zfw_expansion_round.sv",
    "build/framing/src/rtl/zfw_expansion.sv",
    "build/framing/src/rtl/zfw_weight_out.sv",
    "build/framing/src/rtl/zfw_axi_regs.sv",
    "build/framing/src/rtl/zfw.sv"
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
      "build/framing/src/tb/zfw_tb.sv",
      "build/framing/src/tb/zfw_tb_reset_model.sv",
      "build/framing/src/tb/zfw_tb_east_monitor.sv",
      "build/framing/src/tb/zfw_tb_axi_monitor.sv"
    ],
    "inc": [],
    "data": [
      "build/framing/src/tests/cases/bench"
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
  "model": "build/framing/src/model/zfw_model.py",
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
