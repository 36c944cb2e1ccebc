{
  "top": "vct",
  "files": [
    "rtl/vct_sram_256x64.v",
    "rtl/vct_clock_gate.v",
    "rtl/vct_synchronizer.v",
    "rtl/vct_reset_synchronizer.v",
    "rtl/vct_tie_low.v",
    "rtl/vct_candidate_input.v",
    "rtl/vct_admission.v",
    "rtl/vct_read_band.v",
    "rtl/vct_window.v",
    "rtl/vct_lane.v",
    "rtl/vct_winner_select.v",
    "rtl/vct_track_update.v",
    "rtl/vct_evaluation.v",
    "rtl/vct_landing_queue.v",
    "rtl/vct_write_band_output_buffer.v",
    "rtl/vct_write_band_valid_vector.v",
    "rtl/vct_write_band.v",
    "rtl/vct_vector_output.v",
    "rtl/vct_apb_registers.v",
    "rtl/vct_status_registers.v",
    "rtl/vct.v"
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
      "tb/vct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
