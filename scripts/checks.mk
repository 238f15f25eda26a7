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
CHECK_CHANNEL_ABSTRACT ?= build/channel/views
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
  $(MACRO_VIEWS)/fakeregfile_128x64_$(call lower,$(CHECK_VIEW_$(1))).lib

.PHONY: checks checks-beside-signoff check-reset-xcheck check-reset-xcheck-netlist check-vt-share check-vt-share-cases pin-order check-pin-order \
  check-pin-order-channel check-pin-order-cluster check-pin-order-cases check-clock-insertion \
  check-clock-insertion-flat check-scan-shift check-cases check-ir check-ir-cases check-mutant-proofs \
  check-mutant-proofs-cases

# The IR check reads the top sign-off's power table, so make signoff runs it after that sign-off
# and the rest beside it.
CHECKS_BESIDE_SIGNOFF := check-reset-xcheck check-reset-xcheck-netlist check-vt-share check-clock-insertion \
  check-scan-shift check-pin-order
checks: $(CHECKS_BESIDE_SIGNOFF) check-ir

checks-beside-signoff: $(CHECKS_BESIDE_SIGNOFF)

# four-state reset
check-reset-xcheck:
	python3 scripts/reset_xcheck.py channel
	python3 scripts/reset_xcheck.py cluster

check-reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py channel $(CHECK_CHANNEL_NETLIST)
	python3 scripts/reset_xcheck.py cluster $(CHECK_CLUSTER_NETLIST) $(CHECK_CHANNEL_NETLIST)

# threshold flavours, and the partition's outline against its synthesized netlist
check-vt-share:
	VT_ODB=$(CHECK_CHANNEL_ODB) VT_SYNTH_ODB=$(CHECK_CHANNEL_RESULTS)/1_synth.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl
	VT_ODB=$(CHECK_CLUSTER_ODB) VT_PARTITION_ODB=$(CHECK_CHANNEL_ODB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# a die one step short of the outline, which both outline checks must refuse
check-vt-share-cases:
	mkdir -p $(CHECKS_WORK)/cases
	OUTLINE_SOURCE_ODB=$(CHECK_CASE_ODB) OUTLINE_FAULT_ODB=$(CHECKS_WORK)/cases/small_die.odb \
	  $(CHECKS_OPENROAD) tests/cases/outline_small_die.tcl
	! VT_ODB=$(CHECKS_WORK)/cases/small_die.odb VT_SYNTH_ODB=$(CHECK_CHANNEL_RESULTS)/1_synth.odb \
	  $(CHECKS_OPENROAD) scripts/vt_share.tcl > $(CHECKS_WORK)/cases/small_die_vt.log
	grep -q 'is smaller than the outline' $(CHECKS_WORK)/cases/small_die_vt.log
	! CHECK_ODB=$(CHECKS_WORK)/cases/small_die.odb CHECK_SYNTH_ODB=$(CHECK_CHANNEL_RESULTS)/1_synth.odb \
	  CHECK_CONFIG=flow/channel/config.mk $(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_WORK)/cases/small_die_floorplan.log
	grep -q 'smaller than the outline' $(CHECKS_WORK)/cases/small_die_floorplan.log
	! CHECK_ODB=$(CHECKS_WORK)/cases/small_die.odb CHECK_CONFIG=flow/channel/config.mk \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_WORK)/cases/no_netlist_floorplan.log
	grep -q 'cannot read the synthesized netlist' $(CHECKS_WORK)/cases/no_netlist_floorplan.log

# pin order of both levels for hand-off, written from the final databases into doc/pins
PIN_CHANNEL_ODB ?= build/channel/final.odb
PIN_CLUSTER_ODB ?= build/cluster/final.odb
PIN_CHANNEL_FILE := doc/pins/channel_pins.csv
PIN_CLUSTER_FILE := doc/pins/cluster_pins.csv

pin-order:
	PIN_MODE=write PIN_ODB=$(PIN_CHANNEL_ODB) PIN_FILE=$(PIN_CHANNEL_FILE) $(CHECKS_OPENROAD) scripts/pin_order.tcl
	PIN_MODE=write PIN_ODB=$(PIN_CLUSTER_ODB) PIN_PARTITION=actsched_channel PIN_FILE=$(PIN_CLUSTER_FILE) \
	  $(CHECKS_OPENROAD) scripts/pin_order.tcl

# each database against the committed pin order
check-pin-order: check-pin-order-channel check-pin-order-cluster

check-pin-order-channel:
	PIN_MODE=check PIN_ODB=$(PIN_CHANNEL_ODB) PIN_FILE=$(PIN_CHANNEL_FILE) $(CHECKS_OPENROAD) scripts/pin_order.tcl

check-pin-order-cluster:
	PIN_MODE=check PIN_ODB=$(PIN_CLUSTER_ODB) PIN_PARTITION=actsched_channel PIN_FILE=$(PIN_CLUSTER_FILE) \
	  $(CHECKS_OPENROAD) scripts/pin_order.tcl

# a partition pin moved by four tracks, and a committed row cut short
check-pin-order-cases:
	mkdir -p $(CHECKS_WORK)/cases
	PIN_SOURCE_ODB=$(CHECK_CASE_ODB) PIN_FAULT_ODB=$(CHECKS_WORK)/cases/pin_moved.odb \
	  $(CHECKS_OPENROAD) tests/cases/pin_order_moved.tcl
	! PIN_MODE=check PIN_ODB=$(CHECKS_WORK)/cases/pin_moved.odb PIN_FILE=$(PIN_CHANNEL_FILE) \
	  $(CHECKS_OPENROAD) scripts/pin_order.tcl > $(CHECKS_WORK)/cases/pin_moved.log
	grep -q 'actsched_channel/req_valid moved' $(CHECKS_WORK)/cases/pin_moved.log
	sed 's/^\(actsched_channel,clk,.*\),[0-9.]*$$/\1/' $(PIN_CHANNEL_FILE) > $(CHECKS_WORK)/cases/pins_short_row.csv
	! PIN_MODE=check PIN_ODB=$(CHECK_CASE_ODB) PIN_FILE=$(CHECKS_WORK)/cases/pins_short_row.csv \
	  $(CHECKS_OPENROAD) scripts/pin_order.tcl > $(CHECKS_WORK)/cases/pins_short_row.log
	grep -q 'unread line .*actsched_channel,clk' $(CHECKS_WORK)/cases/pins_short_row.log

# clock insertion and skew, one session a corner
# Each corner reads that corner's extracted parasitics (sign-off's SS, TT and FF files), and a missing
# file stops the check. CHECK_ESTIMATE=1 estimates the wires from placement instead, to follow a
# flow run before routing.
clock_spef = $(if $(CHECK_ESTIMATE),,$(1)/$(CHECK_VIEW_$(2)).spef)
check-clock-insertion: $(addprefix check-clock-insertion-,$(CHECK_CORNERS))
check-clock-insertion-flat: $(addprefix check-clock-insertion-flat-,$(CHECK_CORNERS))

check-clock-insertion-%: $(MACRO_VIEW_FILES)
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*)" CLOCK_ODB=$(CHECK_CHANNEL_ODB) CLOCK_SDC=$(CHECK_CHANNEL_SDC) \
	  CLOCK_SPEF=$(call clock_spef,$(CHECK_CHANNEL_SPEF),$*) CLOCK_MACRO_PINS=16 CLOCK_MAX_INSERTION_PS=350 \
	  CLOCK_MAX_SKEW_PS=80 $(CHECKS_OPENROAD) scripts/clock_insertion.tcl
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*) $(CHECK_CHANNEL_ABSTRACT)/actsched_channel_$(CHECK_VIEW_$*).lib" \
	  CLOCK_ODB=$(CHECK_CLUSTER_ODB) CLOCK_SDC=$(CHECK_CLUSTER_SDC) CLOCK_SPEF=$(call clock_spef,$(CHECK_CLUSTER_SPEF),$*) \
	  CLOCK_MAX_INSERTION_PS=595 CLOCK_MAX_SKEW_PS=100 CLOCK_MAX_BLOCK_PIN_PS=310 \
	  $(CHECKS_OPENROAD) scripts/clock_insertion.tcl

# The flat cluster is read from both netlists in sta: OpenROAD's link needs the technology's
# LEF, which a netlist-only session does not have (ORD-2010).
check-clock-insertion-flat-%: $(MACRO_VIEW_FILES)
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*)" CLOCK_VERILOG="$(CHECK_CLUSTER_NETLIST) $(CHECK_CHANNEL_NETLIST)" \
	  CLOCK_SDC=$(CHECK_CLUSTER_SDC) CLOCK_MACRO_PINS=128 CLOCK_MAX_INSERTION_PS=595 CLOCK_MAX_SKEW_PS=100 \
	  CLOCK_SPEF="$(call clock_spef,$(CHECK_CLUSTER_SPEF),$*) $(foreach k,0 1 2 3 4 5 6 7,u_channel$(k)=$(call clock_spef,$(CHECK_CHANNEL_SPEF),$*))" \
	  $(CHECKS_STA) scripts/clock_insertion.tcl

# scan shift through every chain, on netlists written from the databases
check-scan-shift:
	mkdir -p $(CHECKS_WORK)/scan_shift
	echo 'read_db $(CHECK_CHANNEL_ODB); write_verilog $(CHECKS_WORK)/scan_shift/channel.v' > $(CHECKS_WORK)/scan_shift/write.tcl
	$(CHECKS_OPENROAD) $(CHECKS_WORK)/scan_shift/write.tcl
	python3 scripts/scan_shift.py $(CHECKS_WORK)/scan_shift/channel.v --chains 8
	echo 'read_db $(CHECK_CLUSTER_ODB); write_verilog $(CHECKS_WORK)/scan_shift/cluster.v' > $(CHECKS_WORK)/scan_shift/write.tcl
	$(CHECKS_OPENROAD) $(CHECKS_WORK)/scan_shift/write.tcl
	python3 scripts/scan_shift.py $(CHECKS_WORK)/scan_shift/cluster.v $(CHECKS_WORK)/scan_shift/channel.v \
	  --top actsched_cluster --chains 16 --timeout 5400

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
	! python3 scripts/scan_shift.py tests/cases/scan_chain_sync_end.v --chains 2 \
	  --out $(CHECKS_WORK)/cases/scan_sync_end > $(CHECKS_WORK)/cases/scan_sync_end.log
	grep -q "chain 1 ends on the synchronizer's first stage" $(CHECKS_WORK)/cases/scan_sync_end.log

# static IR at 1.25 times peak, each level and the sum of both
# Peak power is sign-off's power of each instance on the bench's workload (power/instances.tsv of
# each level's sign-off), with every score macro at the specification's 2 mW and every partition at
# its own peak. The partition is fed at the top's vias onto its pins, and the top draws each
# partition's current at those vias as the partition's own analysis shares it among them.
# Every run goes on when one fails, since ir_map.py reads each verdict back from its log.
CHECK_IR_WORK := $(CHECKS_WORK)/ir
CHECK_IR_SCALE := 1.25
CHECK_IR_SUM_PCT := 3.0
CHECK_IR_MACRO_MW := 2.0
CHECK_IR_CHANNEL_ODB ?= build/channel/final.odb
CHECK_IR_CLUSTER_ODB ?= build/cluster/final.odb
CHECK_IR_CHANNEL_POWER ?= build/signoff/channel/power/instances.tsv
CHECK_IR_CLUSTER_POWER ?= build/signoff/cluster/power/instances.tsv

check-ir:
	rm -rf $(CHECK_IR_WORK)/channel $(CHECK_IR_WORK)/cluster
	mkdir -p $(CHECK_IR_WORK)/channel $(CHECK_IR_WORK)/cluster
	-IR_LEVEL=channel IR_ODB=$(CHECK_IR_CHANNEL_ODB) IR_INSTANCES=$(CHECK_IR_CHANNEL_POWER) IR_MACRO_MW=$(CHECK_IR_MACRO_MW) \
	  IR_SCALE=$(CHECK_IR_SCALE) IR_OUT=$(CHECK_IR_WORK)/channel \
	  $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_WORK)/channel/power.log 2>&1
	-IR_LEVEL=channel IR_ODB=$(CHECK_IR_CHANNEL_ODB) IR_LIMITS=signoff/channel.limits.toml IR_SCALE=$(CHECK_IR_SCALE) \
	  IR_POWER=$(CHECK_IR_WORK)/channel/power.tsv IR_FEED_ODB=$(CHECK_IR_CLUSTER_ODB) IR_OUT=$(CHECK_IR_WORK)/channel \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_WORK)/channel/drop.log 2>&1
	-IR_LEVEL=cluster IR_ODB=$(CHECK_IR_CLUSTER_ODB) IR_INSTANCES=$(CHECK_IR_CLUSTER_POWER) IR_MACRO_MW=$(CHECK_IR_MACRO_MW) \
	  IR_PARTITION_POWER=$(CHECK_IR_WORK)/channel/power.log IR_SCALE=$(CHECK_IR_SCALE) IR_OUT=$(CHECK_IR_WORK)/cluster \
	  $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_WORK)/cluster/power.log 2>&1
	-IR_LEVEL=cluster IR_ODB=$(CHECK_IR_CLUSTER_ODB) IR_LIMITS=signoff/cluster.limits.toml IR_SCALE=$(CHECK_IR_SCALE) \
	  IR_POWER=$(CHECK_IR_WORK)/cluster/power.tsv IR_SOURCES=signoff/cluster_sources.toml \
	  IR_PARTITION_FEEDS=$(CHECK_IR_WORK)/channel IR_OUT=$(CHECK_IR_WORK)/cluster \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_WORK)/cluster/drop.log 2>&1
	$(PYTHON_EXE) scripts/ir_map.py $(CHECK_IR_WORK) --levels channel:1.0 cluster:2.0 --sum-limit $(CHECK_IR_SUM_PCT)

# a partition without a grid, power tables that are missing, cut short or of another design, a top
# above a failed partition run, feed points that are missing or off the top's vias, and score macros
# at 25 times their figure
CHECK_IR_CASES := $(CHECK_IR_WORK)/cases
check_ir_power_case = ! IR_LEVEL=channel IR_ODB=$(CHECK_IR_CHANNEL_ODB) IR_INSTANCES=$(1) IR_OUT=$(CHECK_IR_CASES)/$(2) \
  $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_CASES)/$(2).log
check_ir_feeds_case = ! IR_LEVEL=cluster IR_ODB=$(CHECK_IR_CLUSTER_ODB) IR_LIMITS=signoff/cluster.limits.toml \
  IR_POWER=tests/cases/ir_drop_partition.tsv IR_SOURCES=signoff/cluster_sources.toml IR_PARTITION_FEEDS=$(1) \
  IR_OUT=$(CHECK_IR_CASES)/$(2) $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_CASES)/$(2).log

check-ir-cases:
	rm -rf $(CHECK_IR_CASES)
	mkdir -p $(CHECK_IR_CASES)/heavy $(CHECK_IR_CASES)/no_feeds
	IR_SOURCE_ODB=$(CHECK_CASE_ODB) IR_FAULT_ODB=$(CHECK_IR_CASES)/no_grid.odb \
	  $(CHECKS_OPENROAD) tests/cases/ir_drop_no_grid.tcl
	! IR_LEVEL=channel IR_ODB=$(CHECK_IR_CASES)/no_grid.odb IR_LIMITS=signoff/channel.limits.toml \
	  IR_POWER=$(CHECK_IR_CASES)/none.tsv IR_FEED_ODB=$(CHECK_IR_CLUSTER_ODB) IR_OUT=$(CHECK_IR_CASES)/no_grid \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_CASES)/no_grid.log
	grep -q 'VDD has no power grid' $(CHECK_IR_CASES)/no_grid.log
	$(call check_ir_power_case,$(CHECK_IR_CASES)/none.tsv,missing)
	grep -q 'IR POWER FAIL: cannot read .*/none.tsv' $(CHECK_IR_CASES)/missing.log
	$(call check_ir_power_case,tests/cases/ir_power_unparsed.tsv,unparsed)
	grep -q 'IR POWER FAIL: unparsed line 4 in tests/cases/ir_power_unparsed.tsv' $(CHECK_IR_CASES)/unparsed.log
	$(call check_ir_power_case,tests/cases/ir_power_foreign.tsv,foreign)
	grep -q 'IR POWER FAIL: 4 rows of tests/cases/ir_power_foreign.tsv .* name no instance' $(CHECK_IR_CASES)/foreign.log
	! IR_LEVEL=cluster IR_ODB=$(CHECK_IR_CLUSTER_ODB) IR_INSTANCES=tests/cases/ir_power_foreign.tsv \
	  IR_PARTITION_POWER=$(CHECK_IR_CASES)/foreign.log IR_OUT=$(CHECK_IR_CASES)/failed_partition \
	  $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_CASES)/failed_partition.log
	grep -q "IR POWER FAIL: the partition's own run failed" $(CHECK_IR_CASES)/failed_partition.log
	$(call check_ir_feeds_case,$(CHECK_IR_CASES)/no_feeds,no_feeds)
	grep -q 'IR DROP FAIL: cannot read .*/no_feeds/VDD.feeds.csv' $(CHECK_IR_CASES)/no_feeds.log
	$(call check_ir_feeds_case,tests/cases/ir_feeds_off_via,off_via)
	grep -q 'IR DROP FAIL: u_channel0 takes VDD at .* where the top has no via' $(CHECK_IR_CASES)/off_via.log
	IR_LEVEL=channel IR_ODB=$(CHECK_IR_CHANNEL_ODB) IR_INSTANCES=$(CHECK_IR_CHANNEL_POWER) IR_MACRO_MW=50 \
	  IR_OUT=$(CHECK_IR_CASES)/heavy $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_CASES)/heavy/power.log
	! IR_LEVEL=channel IR_ODB=$(CHECK_IR_CHANNEL_ODB) IR_LIMITS=signoff/channel.limits.toml \
	  IR_POWER=$(CHECK_IR_CASES)/heavy/power.tsv IR_FEED_ODB=$(CHECK_IR_CLUSTER_ODB) IR_OUT=$(CHECK_IR_CASES)/heavy \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_CASES)/heavy/drop.log
	grep -q 'channel VDD drops .* over 0.500%' $(CHECK_IR_CASES)/heavy/drop.log
	! $(PYTHON_EXE) scripts/ir_map.py $(CHECK_IR_CASES) --levels heavy:1.0 --sum-limit $(CHECK_IR_SUM_PCT) \
	  > $(CHECK_IR_CASES)/heavy.log
	grep -q 'IR DROP FAIL: heavy VDD drops' $(CHECK_IR_CASES)/heavy.log

# flat timing of the whole cluster, one session a mode and corner
# Both netlists are linked as one design, and each partition copy takes its own SPEF by read_spef -path.
# A SPEF setting may hold % for the corner's view name (SS, FF), as in sign-off's parasitics folders, or name one file for
# every corner, such as a flow's 6_final.spef.
CHECK_FLAT_WORK := $(CHECKS_WORK)/flat
CHECKS_STA := sta -no_init -threads 2 -exit
CHECK_FLAT_MODES := func shift
CHECK_FLAT_CORNERS := slow fast
CHECK_FLAT_CLUSTER_SPEF ?= $(CHECK_CLUSTER_SPEF)/%.spef
CHECK_FLAT_CHANNEL_SPEF ?= $(CHECK_CHANNEL_SPEF)/%.spef
# Each mode's sign-off SDC; functional mode adds the false path to scan-in pins, whose premise (SE
# held at 0) constraints/flat_func_scan_in.sdc checks itself.
CHECK_FLAT_SDC_func := constraints/cluster_func.sdc constraints/flat_func_scan_in.sdc
CHECK_FLAT_SDC_shift := constraints/cluster_shift.sdc
CHECK_FLAT_PARTITIONS := $(foreach k,0 1 2 3 4 5 6 7,u_channel$(k))
flat_libs = $(foreach vt,R L SL,$(CHECKS_LIB)/asap7sc7p5t_*_$(vt)VT_$(CHECK_VIEW_$(1))_nldm_{211120,220122,220123}.lib*) \
  $(MACRO_VIEWS)/fakeregfile_128x64_$(call lower,$(CHECK_VIEW_$(1))).lib
flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))
flat_spef = $(subst %,$(CHECK_VIEW_$(call flat_corner,$(1))),$(CHECK_FLAT_CLUSTER_SPEF)) \
  $(foreach copy,$(CHECK_FLAT_PARTITIONS),$(copy)=$(subst %,$(CHECK_VIEW_$(call flat_corner,$(1))),$(CHECK_FLAT_CHANNEL_SPEF)))

.PHONY: check-flat-timing check-flat-timing-cases

check-flat-timing: $(foreach mode,$(CHECK_FLAT_MODES),$(addprefix check-flat-timing-$(mode)-,$(CHECK_FLAT_CORNERS)))

check-flat-timing-%: $(MACRO_VIEW_FILES)
	mkdir -p $(CHECK_FLAT_WORK)
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_LIBS="$(call flat_libs,$(call flat_corner,$*))" \
	  FLAT_VERILOG="$(CHECK_CLUSTER_NETLIST) $(CHECK_CHANNEL_NETLIST)" FLAT_SPEF="$(call flat_spef,$*)" \
	  FLAT_SDC="$(CHECK_FLAT_SDC_$(call flat_mode,$*))" FLAT_REPORT=$(CHECK_FLAT_WORK)/$*.rpt \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_WORK)/$*.log 2>&1 || { tail -n 5 $(CHECK_FLAT_WORK)/$*.log; exit 1; }
	grep '^flat_timing ' $(CHECK_FLAT_WORK)/$*.log
	grep -q '^FLAT TIMING PASS' $(CHECK_FLAT_WORK)/$*.log

# bad inputs on a small hierarchy of two copies, after one clean run of it
CHECK_FLAT_CASES := $(CHECK_FLAT_WORK)/cases
flat_case = FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=flat_top FLAT_SDC=tests/cases/flat_timing.sdc \
  FLAT_LIBS="$(CHECKS_LIB)/asap7sc7p5t_*_RVT_SS_nldm_{211120,220122,220123}.lib* $(CHECKS_LIB)/fakeregfile_128x64.lib" \
  FLAT_VERILOG="tests/cases/flat_timing_top.v tests/cases/flat_timing_part.v" FLAT_REPORT=$(CHECK_FLAT_CASES)/$(1).rpt \
  FLAT_SPEF="tests/cases/flat_timing_top.spef u_channel0=tests/cases/flat_timing_part.spef $(2)"

# the small hierarchy with a scan flop at the top, for the scan-in false path
flat_scan_case = FLAT_VERILOG="tests/cases/flat_timing_scan_top.v tests/cases/flat_timing_part.v" \
  FLAT_SPEF="tests/cases/flat_timing_scan_top.spef u_channel0=tests/cases/flat_timing_part.spef u_channel1=tests/cases/flat_timing_part.spef"

check-flat-timing-cases:
	mkdir -p $(CHECK_FLAT_CASES)
	$(call flat_case,clean,u_channel1=tests/cases/flat_timing_part.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/clean.log
	grep -q 'FLAT TIMING PASS' $(CHECK_FLAT_CASES)/clean.log
	! $(call flat_case,no_spef,) $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/no_spef.log
	grep -q 'no SPEF for partition u_channel1' $(CHECK_FLAT_CASES)/no_spef.log
	! $(call flat_case,missing_spef,u_channel1=tests/cases/flat_timing_absent.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/missing_spef.log
	grep -q 'cannot read tests/cases/flat_timing_absent.spef' $(CHECK_FLAT_CASES)/missing_spef.log
	! $(call flat_case,truncated,u_channel1=tests/cases/flat_timing_part_truncated.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/truncated.log
	grep -q '0 loaded drivers have no parasitics and 1 only part of them' $(CHECK_FLAT_CASES)/truncated.log
	! $(call flat_case,unlinked,u_channel1=tests/cases/flat_timing_part.spef) FLAT_VERILOG=tests/cases/flat_timing_top.v \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/unlinked.log
	grep -q 'reading the link of flat_top, first: .*module flat_part not found' $(CHECK_FLAT_CASES)/unlinked.log
	! $(call flat_case,short_period,u_channel1=tests/cases/flat_timing_part.spef) FLAT_SDC=tests/cases/flat_timing_short_period.sdc \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/short_period.log
	grep -q 'FLAT TIMING FAIL: setup slack -.* in func at slow' $(CHECK_FLAT_CASES)/short_period.log
	! $(call flat_case,cut,u_channel1=tests/cases/flat_timing_part_cut.spef) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/cut.log
	grep -q 'cannot read tests/cases/flat_timing_part_cut.spef: .* line 46, syntax error' $(CHECK_FLAT_CASES)/cut.log
	$(call flat_case,scan,u_channel1=tests/cases/flat_timing_part.spef) $(flat_scan_case) \
	  FLAT_SDC="tests/cases/flat_timing_scan.sdc constraints/flat_func_scan_in.sdc" \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/scan.log
	grep -q 'scan-in false path: 1 SI pins, each with SE held at 0' $(CHECK_FLAT_CASES)/scan.log
	grep -q 'FLAT TIMING PASS' $(CHECK_FLAT_CASES)/scan.log
	! $(call flat_case,scan_free,u_channel1=tests/cases/flat_timing_part.spef) $(flat_scan_case) \
	  FLAT_SDC="tests/cases/flat_timing_scan_free.sdc constraints/flat_func_scan_in.sdc" \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/scan_free.log
	grep -q 'SE of s0 is .*, not held at 0 by case analysis' $(CHECK_FLAT_CASES)/scan_free.log
	! $(call flat_case,scan_none,u_channel1=tests/cases/flat_timing_part.spef) \
	  FLAT_SDC="tests/cases/flat_timing.sdc constraints/flat_func_scan_in.sdc" \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECK_FLAT_CASES)/scan_none.log
	grep -q 'scan-in false path: the design has no SI pin' $(CHECK_FLAT_CASES)/scan_none.log

# Stand-in for the top's mutant proofs, which the sign-off command cannot run at this level (its
# proof model keeps the 64 score memories): each survivor listed in tests/cases/mutants is proved
# to change none of its module's outputs (scripts/mutant_equivalence.sh). Needs only the sources.
MUTANT_CASES := $(sort $(wildcard tests/cases/mutants/*.case))
check-mutant-proofs:
	test -n "$(MUTANT_CASES)"
	for case in $(MUTANT_CASES); do bash scripts/mutant_equivalence.sh $$case || exit 1; done

# two mutants that do change an output, which the proof must refuse
check-mutant-proofs-cases:
	mkdir -p $(CHECKS_WORK)/cases
	for case in mutant_proof_bad mutant_proof_bad_node; do \
	  ! bash scripts/mutant_equivalence.sh tests/cases/$$case.case > $(CHECKS_WORK)/cases/$$case.log || exit 1; \
	  grep -q "MUTANT PROOF FAIL: $$case: the mutant is not proved equivalent" $(CHECKS_WORK)/cases/$$case.log || exit 1; \
	done

# wait bound of the alternation run at every allowed queue depth
# The bench may not override the design's parameters, so each build compiles a copy of the partition's
# top with its QUEUE_DEPTH default changed, in place of the original.
CHECK_WAIT_WORK ?= $(CHECKS_WORK)/wait_depths
CHECK_WAIT_PACKAGE := tb/ref/actsched_ref_pkg.sv
CHECK_WAIT_TOP := rtl/channel/actsched_channel.sv
CHECK_WAIT_SOURCES = $(shell python3 -c 'import json; d = json.load(open("designs/channel.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
CHECK_WAIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v) \
  rtl/macros/fakeregfile_128x64.sv
wait_depth_build = rm -rf $(2) && mkdir -p $(2) && \
  sed "s/^\(  parameter int QUEUE_DEPTH = \)[0-9]*$$/\1$(1)/" $(CHECK_WAIT_TOP) > $(2)/actsched_channel.sv && \
  grep -q "^  parameter int QUEUE_DEPTH = $(1)$$" $(2)/actsched_channel.sv && \
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module channel_tb \
    -Mdir $(2)/obj $(CHECK_WAIT_MODELS) $(patsubst $(CHECK_WAIT_TOP),$(2)/actsched_channel.sv,$(CHECK_WAIT_SOURCES)) \
    > $(2)/build.log 2>&1 || { tail -n 5 $(2)/build.log; exit 1; }

# The same build at QUEUE_DEPTH $(1) with the bench's wait bound lowered to $(3) cycles in a copy of its
# package, so that a check can be seen to fail on a wait over the bound.
wait_bound_build = rm -rf $(2) && mkdir -p $(2) && \
  sed "s/^\(  localparam int WAIT_BOUND = \)[0-9]*;$$/\1$(3);/" $(CHECK_WAIT_PACKAGE) > $(2)/actsched_ref_pkg.sv && \
  grep -q "^  localparam int WAIT_BOUND = $(3);$$" $(2)/actsched_ref_pkg.sv && \
  sed "s/^\(  parameter int QUEUE_DEPTH = \)[0-9]*$$/\1$(1)/" $(CHECK_WAIT_TOP) > $(2)/actsched_channel.sv && \
  grep -q "^  parameter int QUEUE_DEPTH = $(1)$$" $(2)/actsched_channel.sv && \
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module channel_tb \
    -Mdir $(2)/obj $(CHECK_WAIT_MODELS) \
    $(patsubst $(CHECK_WAIT_PACKAGE),$(2)/actsched_ref_pkg.sv,$(patsubst $(CHECK_WAIT_TOP),$(2)/actsched_channel.sv,$(CHECK_WAIT_SOURCES))) \
    > $(2)/build.log 2>&1 || { tail -n 5 $(2)/build.log; exit 1; }

.PHONY: check-wait-depths check-wait-depths-cases

check-wait-depths:
	low=$$(sed -n 's/^  localparam int QUEUE_DEPTH_MIN = \([0-9]*\);$$/\1/p' $(CHECK_WAIT_PACKAGE)); \
	high=$$(sed -n 's/^  localparam int QUEUE_DEPTH_MAX = \([0-9]*\);$$/\1/p' $(CHECK_WAIT_PACKAGE)); \
	test -n "$$low" -a -n "$$high" && test "$$low" -le "$$high" || \
	  { echo "no depth range from QUEUE_DEPTH_MIN and QUEUE_DEPTH_MAX in $(CHECK_WAIT_PACKAGE)"; exit 1; }; \
	for depth in $$(seq $$low $$high); do \
	  folder=$(CHECK_WAIT_WORK)/depth_$$depth; \
	  $(call wait_depth_build,$$depth,$$folder); \
	  $$folder/obj/Vchannel_tb +test=alternation > $$folder/run.log 2>&1; \
	  grep 'FIGURE alternation_wait_max' $$folder/run.log | sed "s/^/depth $$depth: /"; \
	  test "$$(grep -v '^- ' $$folder/run.log | tail -n 1)" = "BENCH PASS" || \
	    { echo "alternation run at QUEUE_DEPTH = $$depth does not end in BENCH PASS"; tail -n 5 $$folder/run.log; exit 1; }; \
	done

# the alternation run against a bound of 150 cycles, which its longest wait (197 cycles) exceeds
check-wait-depths-cases:
	$(call wait_bound_build,24,$(CHECK_WAIT_WORK)/cases/bound_150,150)
	! $(CHECK_WAIT_WORK)/cases/bound_150/obj/Vchannel_tb +test=alternation > $(CHECK_WAIT_WORK)/cases/bound_150/run.log 2>&1
	grep -q 'wait\(s\|ed\) [0-9]* cycles .*over the bound of 150' $(CHECK_WAIT_WORK)/cases/bound_150/run.log

# Random inputs of the alternation kind (test=alternation_random) at every allowed queue depth: seeds 1
# to WAIT_RANDOM_SEEDS, WAIT_RANDOM_JOBS at a time. Every run must end in BENCH PASS, which the bench
# prints only without a wait over the bound; the longest wait over all seeds is printed.
WAIT_RANDOM_SEEDS ?= 2000
WAIT_RANDOM_JOBS ?= 8
# a seed whose longest wait (277 cycles at 24 entries) exceeds a bound of 250 cycles
WAIT_RANDOM_CASE_SEED := 1650

.PHONY: check-wait-random check-wait-random-cases

check-wait-random:
	low=$$(sed -n 's/^  localparam int QUEUE_DEPTH_MIN = \([0-9]*\);$$/\1/p' $(CHECK_WAIT_PACKAGE)); \
	high=$$(sed -n 's/^  localparam int QUEUE_DEPTH_MAX = \([0-9]*\);$$/\1/p' $(CHECK_WAIT_PACKAGE)); \
	test -n "$$low" -a -n "$$high" && test "$$low" -le "$$high" || \
	  { echo "no depth range from QUEUE_DEPTH_MIN and QUEUE_DEPTH_MAX in $(CHECK_WAIT_PACKAGE)"; exit 1; }; \
	for depth in $$(seq $$low $$high); do \
	  folder=$(CHECK_WAIT_WORK)/random_$$depth; \
	  $(call wait_depth_build,$$depth,$$folder); \
	  mkdir -p $$folder/runs; \
	  seq 1 $(WAIT_RANDOM_SEEDS) | xargs -P $(WAIT_RANDOM_JOBS) -I{} sh -c \
	    '$$0/obj/Vchannel_tb +test=alternation_random +seed={} > $$0/runs/{}.log 2>&1; true' $$folder; \
	  runs=$$(ls $$folder/runs | wc -l); \
	  test "$$runs" -eq $(WAIT_RANDOM_SEEDS) || { echo "depth $$depth: $$runs logs for $(WAIT_RANDOM_SEEDS) seeds"; exit 1; }; \
	  failed=0; \
	  for seed in $$(seq 1 $(WAIT_RANDOM_SEEDS)); do \
	    test "$$(grep -v '^- ' $$folder/runs/$$seed.log | tail -n 1)" = "BENCH PASS" || \
	      { echo "depth $$depth seed $$seed does not end in BENCH PASS:"; grep -m 2 -E 'Error|FAIL' $$folder/runs/$$seed.log; failed=$$((failed + 1)); }; \
	  done; \
	  figures=$$(cat $$folder/runs/*.log | sed -n 's/^FIGURE alternation_random_wait_max \([0-9]*\)$$/\1/p' | wc -l); \
	  longest=$$(cat $$folder/runs/*.log | sed -n 's/^FIGURE alternation_random_wait_max \([0-9]*\)$$/\1/p' | sort -n | tail -n 1); \
	  echo "depth $$depth: $(WAIT_RANDOM_SEEDS) seeds, $$failed failed, $$figures figures, longest wait $$longest cycles"; \
	  test $$failed -eq 0 -a $$figures -eq $(WAIT_RANDOM_SEEDS) || exit 1; \
	done

# one seed's input against a bound of 250 cycles, which it exceeds
check-wait-random-cases:
	$(call wait_bound_build,24,$(CHECK_WAIT_WORK)/cases/random_250,250)
	! $(CHECK_WAIT_WORK)/cases/random_250/obj/Vchannel_tb +test=alternation_random +seed=$(WAIT_RANDOM_CASE_SEED) \
	  > $(CHECK_WAIT_WORK)/cases/random_250/run.log 2>&1
	grep -q 'wait\(s\|ed\) [0-9]* cycles .*over the bound of 250' $(CHECK_WAIT_WORK)/cases/random_250/run.log
