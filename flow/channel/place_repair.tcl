# setup repair at placement
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

source [file join [file dirname [info script]] .. common checks.tcl]
