{
  "top": "unmix",
  "files": [
    "rtl/unmix_sram_512x32.v",
    "rtl/unmix_sram_256x32.v",
    "rtl/unmix_clock_gate.v",
    "rtl/unmix_sync.v",
    "rtl/unmix_reset_sync.v",
    "rtl/unmix_apb.v",
    "rtl/unmix_regs.v",
    "rtl/unmix_ingress.v",
    "rtl/unmix_projection.v",
    "rtl/unmix_rsqrt_seed.v",
    "rtl/unmix_rsqrt.v",
    "rtl/unmix_lane.v",
    "rtl/unmix_reduce.v",
    "rtl/unmix_vector_bank.v",
    "rtl/unmix_vectors.v",
    "rtl/unmix_gram_store.v",
    "rtl/unmix_factor_store.v",
    "rtl/unmix_sequencer.v",
    "rtl/unmix_solver.v",
    "rtl/unmix_output.v",
    "rtl/unmix.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "unmix_tb",
    "files": [
      "tb/unmix_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=backpressure",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=both_reset +seed=5",
      "+test=numerics",
      "+test=drops",
      "+test=framing",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/unmix_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/unmix_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
