{
  "top": "hbu",
  "files": [
    "rtl/hbu_pkg.sv",
    "rtl/hbu.sv",
    "rtl/hbu_accumulator.sv",
    "rtl/hbu_adder40.sv",
    "rtl/hbu_clock_gate.sv",
    "rtl/hbu_control.sv",
    "rtl/hbu_drain.sv",
    "rtl/hbu_fifo.sv",
    "rtl/hbu_force.sv",
    "rtl/hbu_force_delay.sv",
    "rtl/hbu_force_register.sv",
    "rtl/hbu_link_in.sv",
    "rtl/hbu_link_out.sv",
    "rtl/hbu_mul_bank.sv",
    "rtl/hbu_mul_tree.sv",
    "rtl/hbu_rsqrt.sv",
    "rtl/hbu_rsqrt_normalize.sv",
    "rtl/hbu_rsqrt_seed.sv",
    "rtl/hbu_sequencer.sv",
    "rtl/hbu_sram_256x128.sv",
    "rtl/hbu_sram_256x32.sv",
    "rtl/hbu_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hbu_tb",
    "files": [
      "tb/hbu_sram_access.sv",
      "tb/hbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic +seed=1",
      "+test=first_flit +seed=2",
      "+test=start_early +seed=3",
      "+test=local_pass +seed=4",
      "+test=reload +seed=5",
      "+test=edge +seed=6",
      "+test=arbitration +seed=7",
      "+test=surplus +seed=8",
      "+test=reset_sweep +seed=9"
    ],
    "defines": [
      "HBU_SRAM_ACCESS"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hbu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hbu_func.sdc"
    ]
  },
  "goal": {
    "figure": "list_intervals",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
