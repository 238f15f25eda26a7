# Each corner's view is written in a session of its own, since with several corners loaded every
# view gets the slow clock-to-output.

set corner $::env(CHANNEL_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_{211120,220122,220123}.lib*]
lappend libraries $::env(MACRO_VIEWS)/fakeregfile_128x64_[string tolower $corner].lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHANNEL_ODB)

# The clock port's driving cell would be counted into every arc of the model, so the views are
# written from the partition's SDC without its set_driving_cell.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

# Views of a routed partition take its extracted parasitics; estimated ones are used only when
# asked for, for views written from the tree stage.
proc read_parasitics {} {
  if {[info exists ::env(CHANNEL_SPEF)] && $::env(CHANNEL_SPEF) ne ""} {
    if {![file exists $::env(CHANNEL_SPEF)]} {
      error "no parasitics at $::env(CHANNEL_SPEF)"
    }
    read_spef $::env(CHANNEL_SPEF)
  } elseif {[info exists ::env(CHANNEL_ESTIMATE)] && $::env(CHANNEL_ESTIMATE)} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    error "CHANNEL_SPEF is not set, and CHANNEL_ESTIMATE does not ask for estimated parasitics"
  }
}
read_parasitics
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(CHANNEL_VIEWS)
write_timing_model -library_name actsched_channel_$corner $::env(CHANNEL_VIEWS)/actsched_channel_$corner.lib

# boundary limits
# The limits are read after write_timing_model, from parasitics read again, because the model
# drops the parasitics of the port nets, and a timing update ahead of it made every
# clock-to-output arc about 5% later (cfg_out_valid 288.0 ps against 273.8 ps at SS).
source [file join [file dirname [info script]] view_limits.tcl]
read_parasitics
write_boundary_limits $::env(CHANNEL_VIEWS)/actsched_channel_$corner.lib [boundary_limits]
if {$corner eq "SS"} {
  set lef $::env(CHANNEL_VIEWS)/actsched_channel.lef
  write_abstract_lef -bloat_occupied_layers $lef
  # Each layer's obstruction covers the whole outline, not only the extent of the partition's own
  # shapes: the top's grid otherwise placed an M5 strap in the strip left of it, 0.53 um inside
  # the outline, over the partition's own wiring (a short and two 'M5 may not bend' markers).
  set die [[ord::get_db_block] getDieArea]
  set full [format "RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set fh [open $lef]
  set text [read $fh]
  close $fh
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "no OBS section in $lef"
  }
  set end [string first "\n  END" $text $start]
  set obs [regsub -all {RECT[^;]*;} [string range $text $start $end] $full]
  set fh [open $lef w]
  puts -nonewline $fh "[string range $text 0 [expr {$start - 1}]]$obs[string range $text [expr {$end + 1}] end]"
  close $fh
}
