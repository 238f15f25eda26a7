kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline: a 3:2 rectangle at 50% utilization of the frozen partition
# (5,965 um2 of standard cells and 2,247 um2 of score macros at synthesis),
# 108.0 by 162.0 um.
[[goal]]
figure = "die_area_um2"
max = 17500
