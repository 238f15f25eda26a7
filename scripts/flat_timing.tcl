# Flat timing of the whole cluster in one mode at one corner, setup and hold, with the worst
# paths written to FLAT_REPORT. FLAT TIMING PASS only where both slacks are at least 0.
source [file join [file dirname [info script]] flat_read.tcl]

# slack
set results {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    stop "no constrained $check path in $mode at $corner"
  }
  dict set results $check [list $worst [sta::total_negative_slack -$side]]
}

# worst paths
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of $top, mode $mode, corner $corner"
close $report
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_append_begin $::env(FLAT_REPORT)
  sta::report_path_ends [lrange $ends 0 9]
  sta::redirect_file_end
}

lassign [dict get $results setup] setup_worst setup_total
lassign [dict get $results hold] hold_worst hold_total
puts [format "flat_timing mode=%s corner=%s setup_ws_ps=%.1f setup_tns_ps=%.1f hold_ws_ps=%.1f hold_tns_ps=%.1f seconds=%d" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total [expr {[clock seconds] - $started}]]
set failures 0
foreach check {setup hold} {
  lassign [dict get $results $check] worst total
  if {$worst < 0} {
    puts [format "FLAT TIMING FAIL: %s slack %.1f ps, TNS %.1f ps in %s at %s" $check $worst $total $mode $corner]
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
