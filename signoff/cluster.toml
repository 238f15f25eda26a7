include = ["signoff/cluster.limits.toml", "signoff/cluster_sources.toml"]
design = "designs/cluster.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "actsched_channel"
lef = "build/cluster/abstract/actsched_channel.lef"
lib = { slow = "build/cluster/abstract/actsched_channel_SS.lib", typical = "build/cluster/abstract/actsched_channel_TT.lib", fast = "build/cluster/abstract/actsched_channel_FF.lib" }

[files]
synth = "build/cluster/orfs/results/asap7/cluster/base/1_2_yosys.v"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# The pause request comes from the refresh logic beside the PHY, as far away as the command
# outputs go, so it takes their 590 ps.
[[timing.port]]
name = ["cmd*_pause"]
modes = ["func"]
input_ns = [0.0, 0.590]
