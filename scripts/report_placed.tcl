set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
lappend libraries $::env(MACRO_VIEWS)/fakeregfile_128x64_ss.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)
report_tns > $out
report_wns >> $out
report_worst_slack -max >> $out
report_worst_slack -min >> $out
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew input} -digits 1 >> $out
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out

# slack by endpoint group
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  regsub {[\[.][^/]*$} [file dirname $end] {} unit
  dict incr groups $unit
}
set stream [open $out a]
puts $stream "\nfailing endpoints by instance group"
dict for {unit count} $groups {
  puts $stream [format "%6d %s" $count $unit]
}
close $stream
