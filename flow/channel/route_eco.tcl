# The bounded detailed route can leave a few markers, each between a signal net and a rail or
# another signal net. Their signal nets lose their wires and are routed again on their guides, and
# the router's own report of what is left goes beside the database.

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# nets in the router's report
set report $::env(ECO_DRC_REPORT)
if {![file exists $report]} {
  utl::error FLW 990 "no detailed-route report at $report"
}
set fh [open $report]
set markers 0
set nets {}
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {[string match {violation type:*} $line]} {
    incr markers
  } elseif {[string match {srcs:*} $line]} {
    foreach source [split [string trim [string range $line 5 end]] " "] {
      if {$source eq ""} {
        continue
      }
      if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
        utl::error FLW 991 "unparsed source '$source' in $report"
      }
      if {$kind ne "net"} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 992 "net $name of $report is not in the database"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets $name $net
    }
  } elseif {$line ne "" && ![string match {bbox = *} $line]} {
    utl::error FLW 993 "unparsed line '$line' in $report"
  }
}
close $fh
utl::info FLW 994 "$markers markers, [dict size $nets] signal nets to route again"

if {[dict size $nets] > 0} {
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 995 "net $name has no route guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
} else {
  close [open $::env(ECO_DRC_OUT) w]
}

set fh [open $::env(ECO_DRC_OUT)]
set left [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
puts "route_eco: $markers markers before, [dict size $nets] nets routed again, $left markers after"
write_db $::env(ECO_ODB_OUT)
