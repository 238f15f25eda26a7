# test_mode runs from the west edge to the clock mux and all eight partitions, but repair_design
# passes over a net under case analysis. The case analysis is lifted for this step only, so the
# net is buffered; later steps read the SDC again.
unset_case_analysis [get_ports test_mode]

# Fanout cap for this repair only. On the second routed top, scan-enable nets of 60 to 90 SE pins
# within 14 by 9 um, each driven by a BUFx24, came out at 336 to 356 ps of slew at the far pins
# against 320, from 22 ps at the drivers: the routed wire through 90 pins is far longer and more
# resistive than the placement estimate that repair_design sizes by. At most 32 loads a net keeps
# each such net short. Sign-off limits no fanout, so the cap is the flow's alone.
set_max_fanout 32 [current_design]
