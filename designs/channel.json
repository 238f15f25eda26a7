{
  "top": "actsched_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/synchronizer.sv",
    "rtl/channel/ddr5_timing_pkg.sv",
    "rtl/channel/age_matrix.sv",
    "rtl/channel/bank_timers.sv",
    "rtl/channel/command_output.sv",
    "rtl/channel/config_receiver.sv",
    "rtl/channel/pause_control.sv",
    "rtl/channel/picker.sv",
    "rtl/channel/queue_tally.sv",
    "rtl/channel/reorder_queue.sv",
    "rtl/channel/request_input.sv",
    "rtl/channel/reset_sequencer.sv",
    "rtl/channel/score_control.sv",
    "rtl/channel/score_pipeline.sv",
    "rtl/channel/score_ram.sv",
    "rtl/channel/score_sweep.sv",
    "rtl/channel/score_tables.sv",
    "rtl/channel/score_unit.sv",
    "rtl/channel/timing_tracker.sv",
    "rtl/channel/actsched_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channel_tb",
    "files": [
      "tb/ref/actsched_ref_pkg.sv",
      "tb/ref/ddr5_checker.sv",
      "tb/channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=throughput",
      "+test=latency",
      "+test=order",
      "+test=wait_bound,turnaround,alternation,over_budget_hit",
      "+test=hammer",
      "+test=config,config_storm",
      "+test=reset,reset_ready",
      "+test=pause,pause_reset,pause_drop_reset",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2 +rounds=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref/actsched_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel/config.mk",
    "sdc": [
      "constraints/channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
