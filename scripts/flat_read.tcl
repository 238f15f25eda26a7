# Reads the whole cluster flat for one mode and corner: the corner's libraries, both levels'
# netlists linked as one design, the top's SPEF and one for each partition copy (read_spef -path),
# and the mode's SDC files. Any reading step that errs or warns, an unlinked instance, a missing
# partition SPEF or a loaded driver without parasitics stops it. Sourced by scripts/flat_timing.tcl
# and by the top's setup ECO (flow/cluster/eco_vt.tcl), which set the FLAT_* variables below.
set started [clock seconds]
proc stop {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run a reading step and fail on any error or warning it prints, because a netlist, SPEF or SDC
# that the reader only partly understood would otherwise pass with untimed or unannotated logic.
proc read_clean {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    puts $::errorInfo
    stop "cannot read $what: $message"
  }
  set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log]
  if {[llength $complaints]} {
    stop "[llength $complaints] warnings reading $what, first: [lindex $complaints 0]"
  }
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_VERILOG FLAT_SDC FLAT_SPEF FLAT_REPORT} {
  if {[setting $name ""] eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top [setting FLAT_TOP actsched_cluster]

# every input before the long reads
set spefs {}
set inputs {}
foreach entry $::env(FLAT_SPEF) {
  set path ""
  set file $entry
  regexp {^([^=]+)=(.+)$} $entry -> path file
  lappend spefs $path $file
  lappend inputs $file
}
foreach file [list {*}$::env(FLAT_VERILOG) {*}$inputs {*}$::env(FLAT_SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set libraries {}
foreach pattern $::env(FLAT_LIBS) {
  set found [glob -nocomplain $pattern]
  if {$found eq ""} {
    stop "no Liberty matches $pattern at corner $corner"
  }
  lappend libraries {*}$found
}

# libraries of this corner
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "cannot read $library: $message"
  }
}

# netlists of both levels
foreach netlist $::env(FLAT_VERILOG) {
  read_clean $netlist {read_verilog $netlist}
}
read_clean "the link of $top" {link_design -no_black_boxes $top}

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}

# parasitics, the top's own and one SPEF for each partition copy
set annotated {}
foreach {path file} $spefs {
  if {$path eq ""} {
    read_clean $file {read_spef $file}
    continue
  }
  if {$path ni $partitions} {
    stop "SPEF $file is for $path, which is not a partition of $top"
  }
  read_clean $file {read_spef -path $path $file}
  lappend annotated $path
}
foreach path $partitions {
  if {$path ni $annotated} {
    stop "no SPEF for partition $path"
  }
}

# every loaded net annotated
# CTS dummy loads and unread fabric bits drive nothing and have no parasitics, so a driver counts
# only where it has a net with pins on it.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] ne "NULL"} {
    return 1
  }
  set net [get_nets -quiet $name]
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
    -> count unannotated partial_count partial]} {
  puts $annotation
  stop "no annotation summary from report_parasitic_annotation"
}
set missing {}
set unloaded 0
foreach name $unannotated {
  if {[loaded $name]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
set partial [regexp -all -inline -line {^ \S+$} $partial]
puts "parasitics: $count drivers unannotated, $unloaded of them without load, $partial_count partly annotated"
if {[llength $missing] || $partial_count > 0} {
  puts [join [lrange [concat $missing $partial] 0 20] "\n"]
  stop "[llength $missing] loaded drivers have no parasitics and $partial_count only part of them at $corner"
}

# constraints of the mode, as sign-off reads them
# The implementation flow's SCAN_ENABLE_FREE leaves scan_en unconstrained, so it is cleared here
# to get the sign-off modes' case analysis.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
# FLAT_SDC lists the mode's SDC and any flat-only file after it, read in that order.
foreach sdc $::env(FLAT_SDC) {
  read_clean $sdc {read_sdc $sdc}
}
set_propagated_clock [all_clocks]

# score macro derate
# The top's SDCs leave the typical-only score macro to the partition's Liberty views. Read flat, the
# macro is timed by its own Liberty, so it gets the partition's 10% derate here.
set macros [get_lib_cells -quiet */fakeregfile_128x64]
if {$macros eq ""} {
  stop "no Liberty cell fakeregfile_128x64"
}
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

