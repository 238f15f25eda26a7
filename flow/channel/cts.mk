# clock tree
# BUFx12 in SLVT on M5 wires keeps the insertion under the 350 ps limit (target 300 ps).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/channel/cts_pre.tcl
# Port budgets follow the built tree, so timing is repaired after the tree with the SDC read
# again (post_cts.tcl) and not inside the tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/channel/cts_post.tcl
export SKIP_REPORT_METRICS = 1

# routing settings follow the tree
include $(PROJECT_ROOT)/flow/channel/route.mk
