set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_ODB)
read_sdc $::env(CHANNEL_SDC)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

switch $::env(CHECK_FAULT) {
  sdc {
    set ::env(CHANNEL_SDC) [file join [file dirname [info script]] channel_unmatched.sdc]
  }
  endpoint {
    # a scan flop loses its clock
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
  }
  macro {
    # the second macro moved onto the first
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    $second setPlacementStatus PLACED
    $second setLocation [lindex [$first getLocation] 0] [expr {[lindex [$first getLocation] 1] + 1000}]
    $second setPlacementStatus FIRM
  }
  supply {
    # a macro's VDD pin left off the grid
    [[lindex $macros 0] findITerm VDD] disconnect
  }
}

source [file join [file dirname [info script]] .. .. flow common checks.tcl]
