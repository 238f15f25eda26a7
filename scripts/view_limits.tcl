# write_timing_model gives a block's pins no slew or load limit, so the level above would not judge
# the nets that reach them. Each signal pin of the written view takes the tightest max_transition
# of the cells on its net inside the block, and each output pin the max_capacitance that its
# driver has left over after the block's own wire and loads.

proc net_limit {net check} {
  sta::redirect_string_begin
  report_check_types $check -net $net -max_count 100000
  set text [sta::redirect_string_end]
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> value measured slack]} {
      if {$check eq "-max_capacitance"} {
        set value $slack
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    } elseif {[regexp {^(max slew|max capacitance|Pin\s.*|-+|)$} [string trim $line]] == 0} {
      error "unread line in the $check report of [get_full_name $net]: $line"
    }
  }
  return $limit
}

proc boundary_limits {} {
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    error "the session's units are not ps and fF"
  }

  set limits [dict create]
  set unlimited {}
  set unread {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$term getName]
    # an unread input reaches no cell, so it has no limit
    if {[$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] == 0} {
      lappend unread $name
      continue
    }
    set net [get_nets [[$term getNet] getName]]
    set slew [net_limit $net -max_slew]
    if {$slew eq ""} {
      error "no slew limit on the net of port $name"
    }
    dict set limits $name max_transition $slew
    if {[$term getIoType] eq "OUTPUT"} {
      # a tie cell has no capacitance limit
      set slack [net_limit $net -max_capacitance]
      if {$slack eq ""} {
        lappend unlimited $name
        continue
      }
      # The SDC's load on the port belongs to the level above, so it is given back. A later
      # set_load would be timed wrongly until the parasitics are read again.
      set port [get_ports $name]
      set outside [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
      set load [expr {$slack + $outside}]
      if {$load <= 0} {
        error "the driver of port $name has no load left for the level above ($load fF)"
      }
      dict set limits $name max_capacitance $load
    }
  }
  if {$unread ne ""} {
    puts "boundary limits: [llength $unread] ports reach no cell: [join $unread]"
  }
  if {$unlimited ne ""} {
    puts "boundary limits: no capacitance limit at the driver of [join $unlimited]"
  }
  return $limits
}

proc write_boundary_limits {liberty limits} {
  set file [open $liberty]
  set lines [split [read $file] "\n"]
  close $file
  if {[lsearch -regexp $lines {time_unit\s*:\s*"1ps"}] < 0 || [lsearch -regexp $lines {capacitive_load_unit \(1,fF\)}] < 0} {
    error "$liberty is not in ps and fF"
  }

  # a limit line goes after the direction line of each signal pin
  set text {}
  set pin ""
  set found [dict create]
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:} $line -> indent]} {
      if {[dict exists $limits $pin]} {
        dict for {attribute value} [dict get $limits $pin] {
          lappend text [format "%s%s : %.2f;" $indent $attribute $value]
        }
        dict set found $pin 1
      }
      set pin ""
    }
  }
  foreach name [dict keys $limits] {
    if {![dict exists $found $name]} {
      error "port $name has no pin in $liberty"
    }
  }

  set file [open $liberty w]
  puts -nonewline $file [join $text "\n"]
  close $file
  puts "boundary limits: [dict size $limits] pins of $liberty"
}
