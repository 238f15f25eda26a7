export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*_pkg.sv $(PROJECT_ROOT)/rtl/channel/*_pkg.sv)) \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/channel/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/channel_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# score macro
# corner views derived from the kit's typical view at run time (scripts/macro_views.py)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/fakeregfile_128x64_ss.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeregfile_128x64_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeregfile_128x64_ff.lib
export HOLD_SLACK_MARGIN = 20

# The flow's SDC leaves scan_en free, so that hold repair also covers the shift paths.
export SCAN_ENABLE_FREE = 1
export CHANNEL_SDC = $(SDC_FILE)
