{
  "top": "anteater_ime",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_delay.sv",
    "rtl/ime_ecc_encode.sv",
    "rtl/ime_ecc_decode.sv",
    "rtl/ime_bank.sv",
    "rtl/ime_lane.sv",
    "rtl/ime_slice.sv",
    "rtl/ime_refill.sv",
    "rtl/ime_sequencer.sv",
    "rtl/ime_crossbar.sv",
    "rtl/ime_current_buffer.sv",
    "rtl/ime_merge.sv",
    "rtl/ime_comparator.sv",
    "rtl/ime_result_queue.sv",
    "rtl/ime_axi_registers.sv",
    "rtl/ime_core_registers.sv",
    "rtl/anteater_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_anteater_ime",
    "files": [
      "tb/tb_anteater_ime.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ecc_single",
      "+test=ecc_double",
      "+test=rows",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_short",
      "+test=error_clear",
      "+test=reset_inject"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "ime_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/anteater_ime_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hameed et al., Understanding Sources of Inefficiency in General-Purpose Chips, Communications of the ACM, October 2011, section 4"
    ]
  }
}
