{
  "top": "slow_tile",
  "files": [
    "rtl/akita_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/age_matrix.sv",
    "rtl/slow_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "rtl/akita_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/age_matrix.sv",
      "rtl/clock_mux.sv",
      "rtl/ready_table.sv",
      "rtl/config_regs.sv",
      "rtl/flush_control.sv",
      "rtl/dispatch.sv",
      "rtl/fast_queue.sv",
      "rtl/global_select.sv",
      "rtl/akita_iq.sv",
      "tb/akita_tb_pkg.sv",
      "tb/akita_iq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.gen_tile[1].u_slow_tile",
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
  "spec": "doc/interface.rst",
  "model": "model/scheduler.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/slow_tile.sdc"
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
