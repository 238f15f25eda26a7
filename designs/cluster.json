{
  "top": "actsched_cluster",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
             {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "cluster_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "tb/ref/actsched_ref_pkg.sv",
  "macros": ["fakeregfile_128x64", "actsched_channel"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster/config.mk", "sdc": ["constraints/cluster_func.sdc"]},
  "goal": {"figure": "bench_issue_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
