include = "signoff/channel.limits.toml"
design = "designs/channel.json"

# The kit's view of the score macro is typical only; each corner's view is derived from it by
# make macro-views (scripts/macro_views.py), with the kit's placeholder energies set to zero.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/macro/fakeregfile_128x64_ss.lib", typical = "build/macro/fakeregfile_128x64_tt.lib", fast = "build/macro/fakeregfile_128x64_ff.lib" }

# The partition's layout folder; another run's folder is judged with -D layout=FOLDER.
[vars]
layout = "build/channel"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Each score macro is held at the specification's 2 mW at full rate, whatever its access rate.
# The activity is one channel's share of the cluster's peak stream, over its steady window.
[power]
macro_mw.fakeregfile_128x64 = 2.0
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_shift.sdc"]

# port budgets of the partition, outside the partition
[[timing.port]]
name = ["cmd_valid", "cmd_data*", "cmd_paused"]
modes = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["cmd_valid", "cmd_data*", "cmd_paused"]
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch"

[[allow]]
what = "constant_output"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]"]
reason = "bits 11:0 of the command word are reserved and always 0 (doc/interface.rst, Command word)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# a kept pause whose cmd_pause falls before the reset ends
[[fault]]
patch = "tests/cases/reset_xcheck_lost_reset.patch"
fails = "bench:run/test=pause,pause_reset,pause_drop_reset"
