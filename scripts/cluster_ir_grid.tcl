# the plan's peak estimate, since a placed top has no netlist power yet
set partition_mw [expr {[info exists ::env(CLUSTER_IR_PARTITION_MW)] ? $::env(CLUSTER_IR_PARTITION_MW) : 35.0}]
set top_mw [expr {[info exists ::env(CLUSTER_IR_TOP_MW)] ? $::env(CLUSTER_IR_TOP_MW) : 15.0}]
set scale $::env(CLUSTER_IR_SCALE)
set out $::env(CLUSTER_IR_OUT)
file mkdir $out

# peak power
# The top's estimate is shared among its own cells by area.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(CLUSTER_ODB)
set block [[$database getChip] getBlock]
set cells {}
set top_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr partitions
    dict set cells [$inst getName] [expr {$partition_mw * 1e-3 * $scale}]
  } elseif {![$master isFiller] && [$master getType] eq "CORE"} {
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    dict set cells [$inst getName] -$area
    set top_area [expr {$top_area + $area}]
  }
}
set stream [open $out/power.tsv w]
dict for {name watts} $cells {
  if {$watts < 0.0} {
    set watts [expr {-$watts / $top_area * $top_mw * 1e-3 * $scale}]
  }
  puts $stream "$name\t$watts"
}
close $stream
odb::dbDatabase_destroy $database

# partition feeds
# The partition's own analysis (make check-ir) shares its current among the top's vias onto its
# pins. Before that analysis exists each via takes an even share.
set feeds [expr {[info exists ::env(CLUSTER_IR_FEEDS)] ? $::env(CLUSTER_IR_FEEDS) : "build/checks/ir/channel"}]
if {![file readable $feeds/VDD.feeds.csv] || ![file readable $feeds/VSS.feeds.csv]} {
  set feeds even
}
puts [format "IR POWER level=cluster-placed basis=plan partitions=%d partition_mw=%.2f top_mw=%.2f peak_mw=%.2f scale=%.2f applied_mw=%.2f feeds=%s" \
  $partitions $partition_mw $top_mw [expr {$partitions * $partition_mw + $top_mw}] $scale \
  [expr {($partitions * $partition_mw + $top_mw) * $scale}] $feeds]

array set ::env [list IR_LEVEL cluster-placed IR_ODB $::env(CLUSTER_ODB) IR_LIMITS signoff/cluster.limits.toml \
  IR_SCALE $scale IR_POWER $out/power.tsv IR_SOURCES $::env(CLUSTER_SOURCES) IR_PARTITION_FEEDS $feeds IR_OUT $out]
source scripts/ir_drop.tcl
