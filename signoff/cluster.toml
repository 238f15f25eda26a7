include = ["signoff/cluster.limits.toml", "signoff/cluster_sources.toml"]
design = "designs/cluster.json"

# The partition's hand-off views and GDS; an early run before they exist reads the top's estimated
# abstract (-D views=build/cluster/abstract).
[vars]
views = "build/channel/views"
channel_gds = "build/channel/final.gds"
# the top's layout folder; another run's folder is judged with -D layout=FOLDER
layout = "build/cluster"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/macro/fakeregfile_128x64_ss.lib", typical = "build/macro/fakeregfile_128x64_tt.lib", fast = "build/macro/fakeregfile_128x64_ff.lib" }

[[macro]]
name = "actsched_channel"
lef = "$views/actsched_channel.lef"
gds = "$channel_gds"
lib = { slow = "$views/actsched_channel_SS.lib", typical = "$views/actsched_channel_TT.lib", fast = "$views/actsched_channel_FF.lib" }

[files]
synth = "$layout/orfs/results/asap7/cluster/base/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# peak power: both fabric ports accepting a row miss every cycle, over the steady window
[power]
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"


[[allow]]
what = "unread_input"
names = ["fab0_data[38]", "fab0_data[39]", "fab0_data[40]", "fab0_data[41]", "fab0_data[42]", "fab0_data[43]", "fab0_data[44]", "fab0_data[45]", "fab0_data[46]", "fab0_data[47]", "fab0_data[48]", "fab0_data[49]", "fab0_data[50]", "fab0_data[51]", "fab0_data[52]", "fab0_data[53]", "fab0_data[54]", "fab0_data[55]", "fab0_data[56]", "fab0_data[57]", "fab0_data[58]", "fab0_data[59]", "fab0_data[60]", "fab0_data[61]", "fab0_data[62]", "fab0_data[63]", "fab0_data[64]", "fab0_data[65]", "fab0_data[66]", "fab0_data[67]", "fab0_data[68]", "fab0_data[69]", "fab0_data[70]", "fab0_data[71]", "fab0_data[72]", "fab0_data[73]", "fab0_data[74]", "fab0_data[75]", "fab0_data[76]", "fab0_data[77]", "fab1_data[38]", "fab1_data[39]", "fab1_data[40]", "fab1_data[41]", "fab1_data[42]", "fab1_data[43]", "fab1_data[44]", "fab1_data[45]", "fab1_data[46]", "fab1_data[47]", "fab1_data[48]", "fab1_data[49]", "fab1_data[50]", "fab1_data[51]", "fab1_data[52]", "fab1_data[53]", "fab1_data[54]", "fab1_data[55]", "fab1_data[56]", "fab1_data[57]", "fab1_data[58]", "fab1_data[59]", "fab1_data[60]", "fab1_data[61]", "fab1_data[62]", "fab1_data[63]", "fab1_data[64]", "fab1_data[65]", "fab1_data[66]", "fab1_data[67]", "fab1_data[68]", "fab1_data[69]", "fab1_data[70]", "fab1_data[71]", "fab1_data[72]", "fab1_data[73]", "fab1_data[74]", "fab1_data[75]", "fab1_data[76]", "fab1_data[77]"]
reason = "bits 77:38 of a fabric request are reserved, ignored and not stored, and lie in the reserved bits 87:16 of a configuration packet (doc/interface.rst, Fabric word)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and join the partitions' chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_reset_sync.meta"]
modes = ["func"]
reason = "the asynchronous reset input, released through the reset synchronizer"

# Shift mode times scan_en free since the tenth round, so the crossing search now reaches the
# synchronizer in shift mode as well, clocked by scan_clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_reset_sync.meta"]
modes = ["shift"]
reason = "in shift mode the asynchronous reset input is released through the same reset synchronizer, clocked by scan_clk through the root mux"

[[allow]]
what = "constant_output"
names = ["cmd0_data[0]", "cmd0_data[1]", "cmd0_data[2]", "cmd0_data[3]", "cmd0_data[4]", "cmd0_data[5]", "cmd0_data[6]", "cmd0_data[7]", "cmd0_data[8]", "cmd0_data[9]", "cmd0_data[10]", "cmd0_data[11]", "cmd1_data[0]", "cmd1_data[1]", "cmd1_data[2]", "cmd1_data[3]", "cmd1_data[4]", "cmd1_data[5]", "cmd1_data[6]", "cmd1_data[7]", "cmd1_data[8]", "cmd1_data[9]", "cmd1_data[10]", "cmd1_data[11]", "cmd2_data[0]", "cmd2_data[1]", "cmd2_data[2]", "cmd2_data[3]", "cmd2_data[4]", "cmd2_data[5]", "cmd2_data[6]", "cmd2_data[7]", "cmd2_data[8]", "cmd2_data[9]", "cmd2_data[10]", "cmd2_data[11]", "cmd3_data[0]", "cmd3_data[1]", "cmd3_data[2]", "cmd3_data[3]", "cmd3_data[4]", "cmd3_data[5]", "cmd3_data[6]", "cmd3_data[7]", "cmd3_data[8]", "cmd3_data[9]", "cmd3_data[10]", "cmd3_data[11]", "cmd4_data[0]", "cmd4_data[1]", "cmd4_data[2]", "cmd4_data[3]", "cmd4_data[4]", "cmd4_data[5]", "cmd4_data[6]", "cmd4_data[7]", "cmd4_data[8]", "cmd4_data[9]", "cmd4_data[10]", "cmd4_data[11]", "cmd5_data[0]", "cmd5_data[1]", "cmd5_data[2]", "cmd5_data[3]", "cmd5_data[4]", "cmd5_data[5]", "cmd5_data[6]", "cmd5_data[7]", "cmd5_data[8]", "cmd5_data[9]", "cmd5_data[10]", "cmd5_data[11]", "cmd6_data[0]", "cmd6_data[1]", "cmd6_data[2]", "cmd6_data[3]", "cmd6_data[4]", "cmd6_data[5]", "cmd6_data[6]", "cmd6_data[7]", "cmd6_data[8]", "cmd6_data[9]", "cmd6_data[10]", "cmd6_data[11]", "cmd7_data[0]", "cmd7_data[1]", "cmd7_data[2]", "cmd7_data[3]", "cmd7_data[4]", "cmd7_data[5]", "cmd7_data[6]", "cmd7_data[7]", "cmd7_data[8]", "cmd7_data[9]", "cmd7_data[10]", "cmd7_data[11]"]
reason = "bits 11:0 of every command word are reserved and always 0 (doc/interface.rst, Command word); the top drives them as constants"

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

# a kept pause whose cmdN_pause falls before the partition's reset ends
[[fault]]
patch = "tests/cases/reset_xcheck_lost_reset.patch"
fails = "bench:run/test=pause,pause_reset,bank_limit,pause_drop_reset"
