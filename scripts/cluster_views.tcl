# Hand-off views of the routed cluster: one Liberty view a corner and mode, each written in a
# session of its own (with several corners loaded, every view gets the slow clock-to-output), and
# the abstract LEF, written with the slow corner's functional session.
# The partitions are timed by their own views of the same corner, as sign-off times the top.

foreach name {CLUSTER_CORNER CLUSTER_MODE CLUSTER_ODB CLUSTER_SDC CLUSTER_SPEF CLUSTER_VIEWS CLUSTER_PARTITION_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CLUSTER_CORNER)
set mode $::env(CLUSTER_MODE)
switch -- $mode {
  func { set view_name actsched_cluster_$corner }
  shift { set view_name actsched_cluster_shift_$corner }
  default { error "unknown mode $mode" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_{211120,220122,220123}.lib*]
lappend libraries $::env(MACRO_VIEWS)/fakeregfile_128x64_[string tolower $corner].lib
set partition_view $::env(CLUSTER_PARTITION_VIEWS)/actsched_channel_$corner.lib
if {![file exists $partition_view]} {
  error "no partition view at $partition_view"
}
lappend libraries $partition_view
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLUSTER_ODB)

# The clock port's driving cell would be counted into every arc of the model, so the views are
# written from the cluster's SDC without its set_driving_cell.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

if {![file exists $::env(CLUSTER_SPEF)]} {
  error "no parasitics at $::env(CLUSTER_SPEF)"
}
read_spef $::env(CLUSTER_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(CLUSTER_VIEWS)
write_timing_model -library_name $view_name $::env(CLUSTER_VIEWS)/$view_name.lib

# boundary limits
# The limits are read after write_timing_model, from parasitics read again, because the model
# drops the parasitics of the port nets and a timing update ahead of it would change its arcs.
source [file join [file dirname [info script]] view_limits.tcl]
read_spef $::env(CLUSTER_SPEF)
write_boundary_limits $::env(CLUSTER_VIEWS)/$view_name.lib [boundary_limits]
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(CLUSTER_VIEWS)/actsched_cluster.lef
}
puts "cluster_views: $mode $corner written to $::env(CLUSTER_VIEWS)"
