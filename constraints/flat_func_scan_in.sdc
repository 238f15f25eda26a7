# Flat timing in functional mode: paths that end at a scan flop's SI pin are false.
#
# Read after the mode's own SDC, by scripts/flat_timing.tcl only. In functional mode scan_en is held
# at 0 by case analysis, so every scan flop's SE is 0 and its input mux takes D: whatever arrives at
# SI is never captured. The scan flop's Liberty has, besides its SI checks conditioned on SE, an
# unconditioned setup and hold check on SI, so STA times SI whatever SE is. Read flat, that times
# each chain's link from one partition's lockup latch (open on the falling edge) through the top to
# the next partition's first flop against half a cycle, a path that exists only in shift mode,
# where the shift SDC times it.
#
# The exception is taken only where its premise holds: STA's own constant propagation must give 0
# on the SE pin of every flop whose SI it names, and there must be such a flop. Otherwise the read
# of this file fails, and the check with it.

set scan_in_pins {}
set scan_in_held 0
foreach pin [get_pins -hierarchical */SI] {
  set instance [$pin instance]
  set enable [sta::find_pin "[get_full_name $instance]/SE"]
  if {$enable eq "NULL"} {
    error "scan-in false path: [get_full_name $pin] has no SE pin beside it"
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "0"} {
    error "scan-in false path: SE of [get_full_name $instance] is $value, not held at 0 by case analysis"
  }
  lappend scan_in_pins $pin
  incr scan_in_held
}
if {$scan_in_held == 0} {
  error "scan-in false path: the design has no SI pin"
}
set_false_path -to $scan_in_pins
puts "scan-in false path: $scan_in_held SI pins, each with SE held at 0"
