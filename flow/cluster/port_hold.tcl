# Hold margin at the top's boundary (sourced at the end of cts_post.tcl, placement parasitics).
#
# Three kinds of boundary path get hold margin here. In each, launch and capture hang on different
# trees (or a port budget whose reference is the top registers' mean clock arrival,
# at_mean_arrival, stands for one of them), so the estimate of the top's register tree does not
# cancel out of their hold slack before routing:
# - an input port that reaches a partition pin through buffers only (cmdN_pause): launched at the
#   top registers' mean, captured at the partition clock pin. On the fourth top these had at least
#   19.9 ps of hold at the fast corner at global route and -13.5 ps on the routed, extracted layout
#   (sign-off -12.5 ps), since the extracted top registers are clocked 54 ps after the partition
#   pins against more in the estimate.
# - an output port driven by a buffer: in flat timing its reference is the mean over every register,
#   the partitions' too, later at the fast corner than the top's own: 38 ps on the fourth top
#   (scan_out[0] missed flat hold by 3.8 ps), 42.7 ps on the eighth (295.7 ps flat against 253.0
#   for the top alone, the flow's parasitics), where notice_valid[7] and scan_out[9] had 55 ps or
#   more at placement, 38.6 and 36.1 ps routed with the top alone, and -4.1 and -6.6 ps flat. These
#   pins take CLUSTER_PORT_HOLD_OUTPUT_MARGIN, the others CLUSTER_PORT_HOLD_MARGIN.
# - a partition input driven from the top's own registers (req_valid, req_data, epoch, cfg_in,
#   scan_in between chains): launched on the top's register tree, captured on the partition's. The
#   seventh top had 19.6 ps of hold or more at the fast corner at global route, and on the routed,
#   extracted layout 0.4 ps at gen_spine[5] req_valid into u_channel5 in sign-off, which times the
#   partition by its view, and -3.8 ps read flat, where the partition's input flop and its own clock
#   branch stand in place of the view's hold arc.
# Each such pin (the partition pin, or the input of the cell that drives the output port) gets
# CLUSTER_PORT_HOLD_CELL cells just ahead of it, one a round, until its hold slack at the fast
# corner reaches its margin, as long as its setup slack stays above
# CLUSTER_PORT_SETUP_FLOOR. A pin that cannot reach the margin is reported, not an error: sign-off
# judges the result.
set block [ord::get_db_block]
set port_hold_margin $::env(CLUSTER_PORT_HOLD_MARGIN)
set port_hold_output_margin $::env(CLUSTER_PORT_HOLD_OUTPUT_MARGIN)
set port_hold_outputs {}
set port_setup_floor $::env(CLUSTER_PORT_SETUP_FLOOR)
set port_hold_cell $::env(CLUSTER_PORT_HOLD_CELL)
if {[[ord::get_db] findMaster $port_hold_cell] eq "NULL"} {
  utl::error FLW 990 "port_hold: no master $port_hold_cell"
}
# inputs that are clocks, reset or held by case analysis in every mode are not budgets of this kind
set port_hold_skip {clk scan_clk rst_n test_mode scan_en}

proc port_hold_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [string match {BUF*} [$master getName]]}
}

proc port_hold_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# partition pins reached from an input port through buffers only
proc port_hold_partition_pins {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[port_hold_is_buffer $inst]} {
      set out [port_hold_output $inst]
      if {$out ne ""} {
        lappend found {*}[port_hold_partition_pins [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set port_hold_pins {}
set port_hold_left {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [lsearch -exact $port_hold_skip $name] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_hold_pins {*}[port_hold_partition_pins $net 0]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    # the input pin of the cell that drives the port
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        # a partition's output changes long after its clock pin; a register's own pins are not
        # moved here
        if {![port_hold_is_buffer $inst]} {
          dict incr port_hold_left [expr {[[$inst getMaster] isBlock] ? "partition" : [[$inst getMaster] getName]}]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend port_hold_pins "[$inst getName]/[[$input getMTerm] getName]"
            lappend port_hold_outputs "[$inst getName]/[[$input getMTerm] getName]"
          }
        }
      }
    }
  }
}
# every partition input but its clock, reset and test controls, whatever drives it
set port_hold_partition_skip {clk rst_n scan_en test_mode}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $pin_name {} base
    if {[lsearch -exact $port_hold_partition_skip $base] >= 0} {
      continue
    }
    lappend port_hold_pins "[$inst getName]/$pin_name"
  }
}
set port_hold_pins [lsort -unique $port_hold_pins]
dict for {kind count} $port_hold_left {
  utl::info FLW 997 "port_hold: $count output ports driven by $kind, left as they are"
}
utl::info FLW 991 "port_hold: [llength $port_hold_pins] boundary pins"
if {[llength $port_hold_pins] == 0} {
  utl::error FLW 992 "port_hold: no boundary pin found"
}

proc port_hold_slack {pin side} {
  set value [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

estimate_parasitics -placement
set port_hold_added 0
set port_hold_count {}
set port_hold_index 0
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach name $port_hold_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 993 "port_hold: no pin $name"
    }
    set hold [port_hold_slack $pin min]
    set setup [port_hold_slack $pin max]
    set margin [expr {[lsearch -exact $port_hold_outputs $name] >= 0 ? $port_hold_output_margin : $port_hold_margin}]
    if {$hold >= $margin || $setup < $port_setup_floor} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      utl::error FLW 994 "port_hold: $name has no shape"
    }
    set inst [$iterm getInst]
    # just outside a partition's edge, towards the pin
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set mid [expr {([$box yMin] + [$box yMax]) / 2}]
      set py [expr {$py >= $mid ? [$box yMax] + 300 : [$box yMin] - 300}]
    }
    while {[$block findInst port_hold_$port_hold_index] ne "NULL"} {
      incr port_hold_index
    }
    insert_buffer -buffer_cell $port_hold_cell -load_pins [list $name] \
      -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
      -buffer_name port_hold_$port_hold_index -net_name port_hold_${port_hold_index}_net
    incr port_hold_index
    incr port_hold_added
    dict incr port_hold_count $name
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
set port_hold_short 0
foreach name $port_hold_pins {
  set pin [get_pins $name]
  set hold [port_hold_slack $pin min]
  set margin [expr {[lsearch -exact $port_hold_outputs $name] >= 0 ? $port_hold_output_margin : $port_hold_margin}]
  if {$hold < $margin} {
    incr port_hold_short
    utl::info FLW 995 [format "port_hold: %s hold %.1f ps, setup %.1f ps (under the margin)" \
      $name $hold [port_hold_slack $pin max]]
  }
}
set port_hold_groups {}
dict for {name count} $port_hold_count {
  regsub -all {\[[0-9]+\]} $name {[*]} group
  regsub -all {[0-9]+} $group N group
  dict incr port_hold_groups $group $count
}
dict for {group count} $port_hold_groups {
  utl::info FLW 998 "port_hold: $count cells before $group"
}
utl::info FLW 996 "port_hold: $port_hold_added cells of $port_hold_cell added in [expr {$round + 1}] rounds,\
  $port_hold_short of [llength $port_hold_pins] pins under their margin ($port_hold_margin ps,\
  [llength [lsort -unique $port_hold_outputs]] output drivers $port_hold_output_margin ps)"
if {$port_hold_added > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
