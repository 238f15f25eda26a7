{
  "top": "actsched_cluster",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/synchronizer.sv",
    "rtl/channel/ddr5_timing_pkg.sv",
    "rtl/channel/actsched_channel.sv",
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
    "rtl/cluster/actsched_cluster.sv",
    "rtl/cluster/config_decoder.sv",
    "rtl/cluster/epoch_generator.sv",
    "rtl/cluster/fabric_ingress.sv",
    "rtl/cluster/notice_merge.sv",
    "rtl/cluster/request_buffer.sv",
    "rtl/cluster/request_steering.sv",
    "rtl/cluster/reset_distribution.sv",
    "rtl/cluster/spine_control_pipeline.sv",
    "rtl/cluster/spine_pipeline.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "sync": false
  },
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/ref/actsched_ref_pkg.sv",
      "tb/ref/ddr5_checker.sv",
      "tb/cluster_scoreboard.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=throughput",
      "+test=hammer",
      "+test=config,config_storm",
      "+test=reset,reset_ready",
      "+test=order",
      "+test=wait_bound",
      "+test=latency",
      "+test=pause,pause_reset,bank_limit,pause_drop_reset",
      "+test=shift",
      "+test=score"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref/actsched_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "actsched_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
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
