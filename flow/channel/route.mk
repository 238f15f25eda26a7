# routing
# Signals and the clock on M2 to M6; the partition's supply pins are its M6 straps, which the
# top joins from M7.
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
# fakeregfile_128x64 has no layout: its cell stays empty in the GDS.
export SKIP_REPORT_METRICS = 1
