FLOW_HOME ?= /opt/orfs/flow
CHECKS_WORK := build/checks
CHECKS_OPENROAD := openroad -no_init -threads 2 -exit
CHECKS_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# databases and netlists under judgement
CHECK_CHANNEL_RESULTS ?= build/channel/results/asap7/channel/base
CHECK_CLUSTER_RESULTS ?= build/cluster/orfs/results/asap7/cluster/base
CHECK_CHANNEL_ODB ?= $(CHECK_CHANNEL_RESULTS)/6_final.odb
CHECK_CHANNEL_SDC ?= $(CHECK_CHANNEL_RESULTS)/6_final.sdc
CHECK_CLUSTER_ODB ?= $(CHECK_CLUSTER_RESULTS)/6_final.odb
CHECK_CLUSTER_SDC ?= $(CHECK_CLUSTER_RESULTS)/6_final.sdc
CHECK_CHANNEL_NETLIST ?= $(CHECK_CHANNEL_RESULTS)/6_final.v
CHECK_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_RESULTS)/6_final.v
CHECK_CHANNEL_ABSTRACT ?= build/cluster/abstract
CHECK_CHANNEL_SPEF ?= build/signoff/channel/parasitics
CHECK_CLUSTER_SPEF ?= build/signoff/cluster/parasitics

# source of the bad databases
CHECK_CASE_ODB ?= build/channel/floorplan.odb

# corners
CHECK_CORNERS := slow fast typical
CHECK_VIEW_slow := SS
CHECK_VIEW_fast := FF
CHECK_VIEW_typical := TT
check_libs = $(foreach vt,RVT LVT SLVT,$(CHECKS_LIB)/asap7sc7p5t_*_$(vt)_$(CHECK_VIEW_$(1))_nldm_2*.lib*) \
  $(CHECKS_LIB)/fakeregfile_128x64.lib

.PHONY: checks check-reset-xcheck check-reset-xcheck-netlist check-vt-share check-clock-insertion \
  check-clock-insertion-flat check-scan-shift check-cases

checks: check-reset-xcheck check-reset-xcheck-netlist check-vt-share check-clock-insertion check-scan-shift

# four-state reset
check-reset-xcheck:
	python3 scripts/reset_xcheck.py channel
	python3 scripts/reset_xcheck.py cluster

check-reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py channel $(CHECK_CHANNEL_NETLIST)
	python3 scripts/reset_xcheck.py cluster $(CHECK_CLUSTER_NETLIST) $(CHECK_CHANNEL_NETLIST)

# threshold flavours and utilization
# The utilization bound is the floorplan check's, since the specification gives only the 50% target.
check-vt-share:
	VT_ODB=$(CHECK_CHANNEL_ODB) VT_MAX_UTILIZATION_PCT=56 $(CHECKS_OPENROAD) scripts/vt_share.tcl
	VT_ODB=$(CHECK_CLUSTER_ODB) VT_PARTITION_ODB=$(CHECK_CHANNEL_ODB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# clock insertion and skew, one session a corner
check-clock-insertion: $(addprefix check-clock-insertion-,$(CHECK_CORNERS))
check-clock-insertion-flat: $(addprefix check-clock-insertion-flat-,$(CHECK_CORNERS))

check-clock-insertion-%:
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*)" CLOCK_ODB=$(CHECK_CHANNEL_ODB) CLOCK_SDC=$(CHECK_CHANNEL_SDC) \
	  CLOCK_SPEF=$(wildcard $(CHECK_CHANNEL_SPEF)/$*.spef) CLOCK_MACRO_PINS=16 CLOCK_MAX_INSERTION_PS=350 \
	  CLOCK_MAX_SKEW_PS=80 $(CHECKS_OPENROAD) scripts/clock_insertion.tcl
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*) $(CHECK_CHANNEL_ABSTRACT)/actsched_channel_$(CHECK_VIEW_$*).lib" \
	  CLOCK_ODB=$(CHECK_CLUSTER_ODB) CLOCK_SDC=$(CHECK_CLUSTER_SDC) CLOCK_SPEF=$(wildcard $(CHECK_CLUSTER_SPEF)/$*.spef) \
	  CLOCK_MAX_INSERTION_PS=595 CLOCK_MAX_SKEW_PS=100 CLOCK_MAX_BLOCK_PIN_PS=245 \
	  $(CHECKS_OPENROAD) scripts/clock_insertion.tcl

check-clock-insertion-flat-%:
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*)" CLOCK_VERILOG="$(CHECK_CLUSTER_NETLIST) $(CHECK_CHANNEL_NETLIST)" \
	  CLOCK_SDC=$(CHECK_CLUSTER_SDC) CLOCK_MACRO_PINS=128 CLOCK_MAX_INSERTION_PS=595 CLOCK_MAX_SKEW_PS=100 \
	  CLOCK_SPEF="$(CHECK_CLUSTER_SPEF)/$*.spef $(foreach k,0 1 2 3 4 5 6 7,u_channel$(k)=$(CHECK_CHANNEL_SPEF)/$*.spef)" \
	  $(CHECKS_OPENROAD) scripts/clock_insertion.tcl

# scan shift through every chain, on netlists written from the databases
check-scan-shift:
	mkdir -p $(CHECKS_WORK)/scan_shift
	echo 'read_db $(CHECK_CHANNEL_ODB); write_verilog $(CHECKS_WORK)/scan_shift/channel.v' > $(CHECKS_WORK)/scan_shift/write.tcl
	$(CHECKS_OPENROAD) $(CHECKS_WORK)/scan_shift/write.tcl
	python3 scripts/scan_shift.py $(CHECKS_WORK)/scan_shift/channel.v --chains 8
	echo 'read_db $(CHECK_CLUSTER_ODB); write_verilog $(CHECKS_WORK)/scan_shift/cluster.v' > $(CHECKS_WORK)/scan_shift/write.tcl
	$(CHECKS_OPENROAD) $(CHECKS_WORK)/scan_shift/write.tcl
	python3 scripts/scan_shift.py $(CHECKS_WORK)/scan_shift/cluster.v $(CHECKS_WORK)/scan_shift/channel.v \
	  --top actsched_cluster --chains 16

# bad inputs, each of which its check must refuse
check-cases:
	mkdir -p $(CHECKS_WORK)/cases
	! python3 scripts/reset_xcheck.py channel --patch tests/cases/reset_xcheck_lost_reset.patch \
	  --out $(CHECKS_WORK)/cases/lost_reset > $(CHECKS_WORK)/cases/lost_reset.log
	grep -q 'cmd_paused is x in cycle 1' $(CHECKS_WORK)/cases/lost_reset.log
	VT_SOURCE_ODB=$(CHECK_CASE_ODB) VT_FAULT_ODB=$(CHECKS_WORK)/cases/slvt_heavy.odb \
	  $(CHECKS_OPENROAD) tests/cases/vt_share_slvt_heavy.tcl
	! VT_ODB=$(CHECKS_WORK)/cases/slvt_heavy.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl > $(CHECKS_WORK)/cases/slvt_heavy.log
	grep -q 'SLVT share .* is over 28' $(CHECKS_WORK)/cases/slvt_heavy.log
	echo 'not a database' > $(CHECKS_WORK)/cases/text.odb
	! VT_ODB=$(CHECKS_WORK)/cases/text.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl > $(CHECKS_WORK)/cases/text.log
	grep -q 'holds no block' $(CHECKS_WORK)/cases/text.log
	! CLOCK_CORNER=fast CLOCK_LIBS="$(CHECKS_LIB)/asap7sc7p5t_*_RVT_FAST_nldm_2*.lib*" \
	  CLOCK_ODB=$(CHECK_CASE_ODB) CLOCK_SDC=constraints/channel_func.sdc \
	  $(CHECKS_OPENROAD) scripts/clock_insertion.tcl > $(CHECKS_WORK)/cases/missing_corner.log
	grep -q 'no Liberty matches' $(CHECKS_WORK)/cases/missing_corner.log
	python3 scripts/scan_shift.py tests/cases/scan_chain_small.v --chains 2 --out $(CHECKS_WORK)/cases/scan_small
	! python3 scripts/scan_shift.py tests/cases/scan_chain_broken.v --chains 2 \
	  --out $(CHECKS_WORK)/cases/scan_broken > $(CHECKS_WORK)/cases/scan_broken.log
	grep -q 'chain 0 is broken after' $(CHECKS_WORK)/cases/scan_broken.log
	! python3 scripts/scan_shift.py tests/cases/scan_chain_stuck_enable.v --chains 2 \
	  --out $(CHECKS_WORK)/cases/scan_stuck_enable > $(CHECKS_WORK)/cases/scan_stuck_enable.log
	grep -q 'chain 1: .* bits wrong' $(CHECKS_WORK)/cases/scan_stuck_enable.log
