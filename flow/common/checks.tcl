set block [ord::get_db_block]
set failures {}

# timing setup
# The project's SDC is read again with its messages caught, so that a name that matches
# nothing stops the flow here. Reading it twice sets the same constraints.
sta::redirect_string_begin
read_sdc $::env(CHANNEL_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "SDC: $line"
  }
}

set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  lappend failures "check_setup: [lindex [split $text "\n"] 0] (see $report)"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set m4_pitch [[[$block getTech] findLayer M4] getPitch]
set m4_offset [ord::microns_to_dbu 0.012]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $m4_offset) % $m4_pitch != 0} {
      lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on their rows before detailed placement, so only the grid itself is checked then.
set grid_options {}
if {[info exists placement_stage] && $placement_stage eq "global"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set status [catch {check_power_grid -net $net {*}$grid_options} result]
  set messages [sta::redirect_string_end]
  if {$status || [regexp {WARNING|ERROR} $messages]} {
    lappend failures "power grid $net: [string trim $messages] $result"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  utl::error FLW 941 "[llength $failures] flow checks failed"
}
utl::info FLW 942 "flow checks passed: constraints, [llength $macros] macros, supplies"
