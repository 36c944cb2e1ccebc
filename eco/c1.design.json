{
  "top": "vct",
  "files": [
    "build/c1/rtl/vct_sram_256x64.v",
    "build/c1/rtl/vct_clock_gate.v",
    "build/c1/rtl/vct_synchronizer.v",
    "build/c1/rtl/vct_reset_synchronizer.v",
    "build/c1/rtl/vct_candidate_input.v",
    "build/c1/rtl/vct_admission.v",
    "build/c1/rtl/vct_read_band.v",
    "build/c1/rtl/vct_window.v",
    "build/c1/rtl/vct_lane.v",
    "build/c1/rtl/vct_winner_select.v",
    "build/c1/rtl/vct_track_update.v",
    "build/c1/rtl/vct_evaluation.v",
    "build/c1/rtl/vct_landing_queue.v",
    "build/c1/rtl/vct_write_band_output_buffer.v",
    "build/c1/rtl/vct_write_band_valid_vector.v",
    "build/c1/rtl/vct_write_band.v",
    "build/c1/rtl/vct_vector_output.v",
    "build/c1/rtl/vct_apb_registers.v",
    "build/c1/rtl/vct_status_registers.v",
    "build/c1/rtl/vct.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vct_tb",
    "files": [
      "build/c1/tb/vct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/b0",
      "tests/cases/c1",
      "tests/cases/landing_rate"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=collisions",
      "+test=stripes",
      "+test=directions",
      "+test=periodic",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=apb +seed=1",
      "+test=apb +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vct_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
