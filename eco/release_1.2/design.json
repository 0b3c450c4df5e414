{
  "top": "pamplonita",
  "files": [
    "build/eco/src/rtl/pamplonita_pkg.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_state.sv",
    "build/eco/src/rtl/sram_accum.sv",
    "build/eco/src/rtl/force_ingress.sv",
    "build/eco/src/rtl/accumulate.sv",
    "build/eco/src/rtl/carry_save_adder.sv",
    "build/eco/src/rtl/sporadic_shifter.sv",
    "build/eco/src/rtl/kick_axis.sv",
    "build/eco/src/rtl/kick_lane.sv",
    "build/eco/src/rtl/position_egress.sv",
    "build/eco/src/rtl/slot_map.sv",
    "build/eco/src/rtl/migrate_out.sv",
    "build/eco/src/rtl/migrate_in.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/pamplonita.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pamplonita_tb",
    "files": [
      "build/eco/src/tb/pamplonita_tb_pkg.sv",
      "build/eco/src/tb/pamplonita_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=migration",
      "+test=reset_traffic",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=corners",
      "+test=ring",
      "+test=exodus",
      "+test=reset_ports",
      "+test=collisions",
      "+test=counts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pamplonita_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pamplonita_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_force_stall_cycles",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
