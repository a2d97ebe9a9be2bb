{
  "top": "akita_iq",
  "files": [
    "build/eco/rtl/akita_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/age_matrix.sv",
    "build/eco/rtl/slow_tile.sv",
    "build/eco/rtl/ready_table.sv",
    "build/eco/rtl/config_regs.sv",
    "build/eco/rtl/flush_control.sv",
    "build/eco/rtl/dispatch.sv",
    "build/eco/rtl/fast_queue.sv",
    "build/eco/rtl/global_select.sv",
    "build/eco/rtl/akita_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "sync": true
  },
  "bench": {
    "top": "akita_iq_tb",
    "files": [
      "tb/akita_tb_pkg.sv",
      "tb/akita_iq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=intra_group +seed=1",
      "+test=chains +seed=2",
      "+test=full_tiles +seed=3",
      "+test=long_producers +seed=4",
      "+test=flush +seed=5",
      "+test=reset +seed=6",
      "+test=config +seed=7",
      "+test=oldest_first +seed=8",
      "+test=steering +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=workload +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/scheduler.py",
  "macros": [
    "slow_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/akita_iq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
