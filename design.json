{
  "top": "pamplonita",
  "files": [
    "rtl/pamplonita_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_state.sv",
    "rtl/sram_accum.sv",
    "rtl/force_ingress.sv",
    "rtl/accumulate.sv",
    "rtl/carry_save_adder.sv",
    "rtl/sporadic_shifter.sv",
    "rtl/kick_axis.sv",
    "rtl/kick_lane.sv",
    "rtl/position_egress.sv",
    "rtl/slot_map.sv",
    "rtl/migrate_out.sv",
    "rtl/migrate_in.sv",
    "rtl/sequencer.sv",
    "rtl/regs.sv",
    "rtl/ring_node.sv",
    "rtl/pamplonita.sv"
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
      "tb/pamplonita_tb_pkg.sv",
      "tb/pamplonita_tb.sv"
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
  "model": "model/pamplonita_model.py",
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
