{
  "top": "actsched_channel",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "channel_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "tb/ref/actsched_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/channel/config.mk", "sdc": ["constraints/channel_func.sdc"]},
  "goal": {"figure": "bench_issue_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
