# outline
# outline.tcl sizes the die from the scan netlist's area, unless CHANNEL_DIE_SIZE fixes it. The
# outline is fixed at the release's 108.0 by 162.0 um (17,496 um2 against the 17,500 um2 bound,
# and the top's floorplan is built round it); the repaired scheduler's netlist fills 52.1% of
# that core, where 50% would need 110.592 by 166.320 um.
export CHANNEL_DIE_SIZE = 108.0 162.0
export CHANNEL_UTILIZATION = 50
export CHANNEL_ASPECT = 1.5
export CHANNEL_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/channel/outline.tcl

# pins, macros and grid
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/channel/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/channel/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/channel/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
