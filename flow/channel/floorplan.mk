# outline
# outline.tcl sizes the die from the scan netlist's area.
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
