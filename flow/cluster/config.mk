PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = actsched_cluster
export DESIGN_NICKNAME = cluster
export PLATFORM = asap7

# partition views
# flow/cluster.mk fills this folder, from the channel flow's abstract once it exists.
export CLUSTER_ABSTRACT ?= $(PROJECT_ROOT)/build/cluster/abstract
export ADDITIONAL_LEFS = $(CLUSTER_ABSTRACT)/actsched_channel.lef
export ADDITIONAL_LIBS = $(CLUSTER_ABSTRACT)/actsched_channel_SS.lib

# synthesis
# The partition is a black box by its Liberty view, so its RTL is not read here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*_pkg.sv $(PROJECT_ROOT)/rtl/cluster/*_pkg.sv)) \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/cluster/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cluster_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_ABSTRACT)/actsched_channel_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_ABSTRACT)/actsched_channel_FF.lib
# The twelfth top kept 20 ps at global route on the scan hops between neighbouring request
# buffers, whose registers hang on different partition columns' trees, and -8.3 ps in sign-off
# (FF), a loss of 28 ps from global route to the routed layout: the capture register, behind the
# west half of the spine trunk, was clocked 65 ps after the launch register behind the east half.
export HOLD_SLACK_MARGIN = 40
export SETUP_SLACK_MARGIN = 0

# floorplan
# The die follows from the partition outline and the top's own cell area (die.tcl).
export CLUSTER_SPINE_HEIGHT = 30.24
export CLUSTER_CHANNEL_WIDTH = 10.8
export CLUSTER_EDGE_GAP = 8.1
export CLUSTER_EAST_GAP = 4.32
export CLUSTER_FRONT_END_WIDTH = 19.872
export CLUSTER_UTILIZATION = 45
export CLUSTER_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/cluster/die.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/cluster/partitions.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/cluster/pins.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/cluster/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export SCAN_ENABLE_FREE = 1
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/cluster/test_mode.tcl
# scan replacement and stitching by the global placement's locations
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cluster/scan_stitch.tcl
# Legalization and routing after repair add slew: at 10% three scan-enable pins came out at
# 320.7 ps against 320 on the routed top.
export SLEW_MARGIN = 20

# reports
# The platform gives M8 and M9 no resistance, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/cluster/layer_rc.tcl

# clock tree
# The tree builder clocks only the top's registers and clock gates. cts_post.tcl builds the spine
# trunk to the partition clock pins, evens out the clock gates' groups and delays the register
# tree behind the mux until the top's registers are clocked CLUSTER_REGISTER_OFFSET after the
# mean partition clock pin (placement estimate, SS).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
# Clock gates split into copies of at most 16 registers in ICGx3 SLVT, the tree built from core_clk
# only (cts_pre.tcl), and the ungated registers' leaf buffers delayed with the gates (cts_post.tcl):
# on this round's top placement (cluster_r4), judged at the tree with placement parasitics (clock
# wires at M5), the top's own skew is 62.0 ps at SS against 129.6 for the flow's tree before the
# change, with 7,031 hold buffers against 8,122 (runs/clock_gate_split.rst).
export ICG_CLONE_GROUP = 16
export ICG_CLONE_MASTER = ICGx3_ASAP7_75t_SL
# gates left whole move to their registers' centre when it is further than this (um, cts_pre.tcl)
export CLUSTER_GATE_CENTRE_DISTANCE = 5
# Each partition column's top registers and clock gates form a group with a tree of its own,
# rooted at that column's trunk tap (cts_pre.tcl, cts_post.tcl).
export CLUSTER_GROUP_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -clk_nets {clock_group_0 clock_group_1 clock_group_2 clock_group_3}
export CLUSTER_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
# Two repeaters to the trunk's midpoint in place of three: on a trial tree (placement estimate at
# SS, partition pins of 22.2 fF) the partition pins came 3.5 ps earlier (266 to 268 ps against 269
# to 272), where the thirteenth top read 310.3 ps at u_channel4 against 310 once routed. BUFx24
# in place of BUFx16f made them 22 ps later.
export CLUSTER_TRUNK_STEP = 150
export CLUSTER_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CLUSTER_GATE_DELAY_STEP = 22
# The offset places the top's own sinks among the partitions' sinks read flat, which bounds the
# cluster's skew (make check-clock-insertion-flat). Between two bounds: the partitions' input hold
# arcs want the top's registers late, and paths from the top into a partition lose what the
# registers are delayed. It follows the partition's clock insertion, so a new partition layout
# needs it read again from the flat clock check; 186 ps is set for channel run 15's views.
export CLUSTER_REGISTER_OFFSET = 186
# leaf nets longer than this (half-perimeter of their sinks, um) are split (cts_post.tcl)
export CLUSTER_LEAF_SPAN = 100
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cluster/cts_pre.tcl
# Port budgets follow the built tree, so timing is repaired after the tree with the SDC read
# again (cts_post.tcl), not inside the tree step. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cluster/cts_post.tcl
export CLUSTER_SDC = $(SDC_FILE)
# boundary hold margin after the repair (port_hold.tcl): pins whose hold slack does not follow the
# top's register tree get delay cells up to this margin at the fast corner, with the placement
# estimate, while their setup slack at the slow corner stays above the floor
export CLUSTER_PORT_HOLD_MARGIN = 55
# The inputs of the buffers that drive output ports get more: read flat, their reference (the mean
# over every register) is 42.7 ps later at FF than the top's own, and on the eighth top such pins
# lost 17 to 19 ps from placement to the routed layout, so 80 ps at placement leaves about 19 ps flat.
export CLUSTER_PORT_HOLD_OUTPUT_MARGIN = 80
export CLUSTER_PORT_SETUP_FLOOR = 40
export CLUSTER_PORT_HOLD_CELL = BUFx2_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# routing
# Signals on M2 to M7 and the clock from M4; M8 and M9 carry only the grid. The partitions block
# M1 to M6 and take their supply on M6 straps.
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/cluster/timing_report.tcl
# Resistance-aware global routing puts the long nets on the low-resistance layers. On the fifth
# top's tree database, judged at global route (global-route parasitics, SS): partition clock pins
# at 253.0 to 254.3 ps against 265.2 to 270.6 with the stock router, setup +97.1 ps against +92.5,
# no overflow either way; clock nets held to M6 and M7 gave 258.9 to 264.5 alone and nothing more
# with it (runs/cluster_trunk_layers.rst).
export ENABLE_RESISTANCE_AWARE = 1

# final
# The partition's own GDS is merged into the top's, as the flow does for hardened blocks. Inside
# it the register file macro has no layout, so that cell alone stays empty.
CHANNEL_GDS ?= $(PROJECT_ROOT)/build/channel/final.gds
export ADDITIONAL_GDS = $(CHANNEL_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
