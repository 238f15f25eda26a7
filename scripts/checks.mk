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
  $(CHECKS_LIB)/fakeregfile_128x64.lib

.PHONY: checks check-reset-xcheck check-reset-xcheck-netlist check-vt-share check-clock-insertion \
  check-clock-insertion-flat check-scan-shift check-cases check-ir check-ir-cases check-mutant-proofs \
  check-mutant-proofs-cases

checks: check-reset-xcheck check-reset-xcheck-netlist check-vt-share check-clock-insertion check-scan-shift check-ir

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
# Each corner reads that corner's extracted parasitics (sign-off's SS, TT and FF files), and a missing
# file stops the check. CHECK_ESTIMATE=1 estimates the wires from placement instead, to follow a
# flow run before routing.
clock_spef = $(if $(CHECK_ESTIMATE),,$(1)/$(CHECK_VIEW_$(2)).spef)
check-clock-insertion: $(addprefix check-clock-insertion-,$(CHECK_CORNERS))
check-clock-insertion-flat: $(addprefix check-clock-insertion-flat-,$(CHECK_CORNERS))

check-clock-insertion-%:
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*)" CLOCK_ODB=$(CHECK_CHANNEL_ODB) CLOCK_SDC=$(CHECK_CHANNEL_SDC) \
	  CLOCK_SPEF=$(call clock_spef,$(CHECK_CHANNEL_SPEF),$*) CLOCK_MACRO_PINS=16 CLOCK_MAX_INSERTION_PS=350 \
	  CLOCK_MAX_SKEW_PS=80 $(CHECKS_OPENROAD) scripts/clock_insertion.tcl
	CLOCK_CORNER=$* CLOCK_LIBS="$(call check_libs,$*) $(CHECK_CHANNEL_ABSTRACT)/actsched_channel_$(CHECK_VIEW_$*).lib" \
	  CLOCK_ODB=$(CHECK_CLUSTER_ODB) CLOCK_SDC=$(CHECK_CLUSTER_SDC) CLOCK_SPEF=$(call clock_spef,$(CHECK_CLUSTER_SPEF),$*) \
	  CLOCK_MAX_INSERTION_PS=595 CLOCK_MAX_SKEW_PS=100 CLOCK_MAX_BLOCK_PIN_PS=245 \
	  $(CHECKS_OPENROAD) scripts/clock_insertion.tcl

# The flat cluster is read from both netlists in sta: OpenROAD's link needs the technology's
# LEF, which a netlist-only session does not have (ORD-2010).
check-clock-insertion-flat-%:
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
# Peak power is the specification's estimate of each level's own logic (35 mW a partition with its
# score macros at 2 mW each, 15 mW at the top), or the netlist's own figure at TT where that is
# higher. The partition is fed where the top's M7 straps cross its pins, the top at the bumps.
# Every run goes on when one fails, since ir_map.py reads each verdict back from its log.
CHECK_IR_WORK := $(CHECKS_WORK)/ir
CHECK_IR_SCALE := 1.25
CHECK_IR_SUM_PCT := 3.0
CHECK_IR_CHANNEL_MW := 35
CHECK_IR_CLUSTER_MW := 15
check_ir_peak = $$(sed -n 's/^IR POWER level=channel .* peak_mw=\([0-9.]*\) .*/\1/p' $(CHECK_IR_WORK)/channel/power.log)

check-ir:
	rm -rf $(CHECK_IR_WORK)/channel $(CHECK_IR_WORK)/cluster
	mkdir -p $(CHECK_IR_WORK)/channel $(CHECK_IR_WORK)/cluster
	-IR_LEVEL=channel IR_ODB=$(CHECK_CHANNEL_ODB) IR_SDC=$(CHECK_CHANNEL_SDC) IR_LIBS="$(call check_libs,typical)" \
	  IR_PEAK_MW=$(CHECK_IR_CHANNEL_MW) IR_SCALE=$(CHECK_IR_SCALE) IR_OUT=$(CHECK_IR_WORK)/channel \
	  $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_WORK)/channel/power.log 2>&1
	-IR_LEVEL=channel IR_ODB=$(CHECK_CHANNEL_ODB) IR_LIMITS=signoff/channel.limits.toml IR_SCALE=$(CHECK_IR_SCALE) \
	  IR_POWER=$(CHECK_IR_WORK)/channel/power.tsv IR_FEED_ODB=$(CHECK_CLUSTER_ODB) IR_OUT=$(CHECK_IR_WORK)/channel \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_WORK)/channel/drop.log 2>&1
	-IR_LEVEL=cluster IR_ODB=$(CHECK_CLUSTER_ODB) IR_SDC=$(CHECK_CLUSTER_SDC) IR_LIBS="$(call check_libs,typical)" \
	  IR_PEAK_MW=$(CHECK_IR_CLUSTER_MW) IR_PARTITION_MW=$(check_ir_peak) IR_SCALE=$(CHECK_IR_SCALE) \
	  IR_OUT=$(CHECK_IR_WORK)/cluster $(CHECKS_OPENROAD) scripts/ir_power.tcl > $(CHECK_IR_WORK)/cluster/power.log 2>&1
	-IR_LEVEL=cluster IR_ODB=$(CHECK_CLUSTER_ODB) IR_LIMITS=signoff/cluster.limits.toml IR_SCALE=$(CHECK_IR_SCALE) \
	  IR_POWER=$(CHECK_IR_WORK)/cluster/power.tsv IR_SOURCES=signoff/cluster_sources.toml IR_OUT=$(CHECK_IR_WORK)/cluster \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_WORK)/cluster/drop.log 2>&1
	$(PYTHON_EXE) scripts/ir_map.py $(CHECK_IR_WORK) --levels channel:1.0 cluster:2.0 --sum-limit $(CHECK_IR_SUM_PCT)

# a partition without a grid, and one at ten times its peak estimate
check-ir-cases:
	rm -rf $(CHECK_IR_WORK)/cases
	mkdir -p $(CHECK_IR_WORK)/cases/heavy
	IR_SOURCE_ODB=$(CHECK_CASE_ODB) IR_FAULT_ODB=$(CHECK_IR_WORK)/cases/no_grid.odb \
	  $(CHECKS_OPENROAD) tests/cases/ir_drop_no_grid.tcl
	! IR_LEVEL=channel IR_ODB=$(CHECK_IR_WORK)/cases/no_grid.odb IR_LIMITS=signoff/channel.limits.toml \
	  IR_POWER=$(CHECK_IR_WORK)/cases/none.tsv IR_FEED_ODB=$(CHECK_CLUSTER_ODB) IR_OUT=$(CHECK_IR_WORK)/cases/no_grid \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_WORK)/cases/no_grid.log
	grep -q 'VDD has no power grid' $(CHECK_IR_WORK)/cases/no_grid.log
	IR_LEVEL=channel IR_ODB=$(CHECK_CHANNEL_ODB) IR_SDC=$(CHECK_CHANNEL_SDC) IR_LIBS="$(call check_libs,typical)" \
	  IR_PEAK_MW=350 IR_OUT=$(CHECK_IR_WORK)/cases/heavy $(CHECKS_OPENROAD) scripts/ir_power.tcl \
	  > $(CHECK_IR_WORK)/cases/heavy/power.log
	! IR_LEVEL=channel IR_ODB=$(CHECK_CHANNEL_ODB) IR_LIMITS=signoff/channel.limits.toml \
	  IR_POWER=$(CHECK_IR_WORK)/cases/heavy/power.tsv IR_FEED_ODB=$(CHECK_CLUSTER_ODB) IR_OUT=$(CHECK_IR_WORK)/cases/heavy \
	  $(CHECKS_OPENROAD) scripts/ir_drop.tcl > $(CHECK_IR_WORK)/cases/heavy/drop.log
	grep -q 'channel VDD drops .* over 0.500%' $(CHECK_IR_WORK)/cases/heavy/drop.log
	! $(PYTHON_EXE) scripts/ir_map.py $(CHECK_IR_WORK)/cases --levels heavy:1.0 --sum-limit $(CHECK_IR_SUM_PCT) \
	  > $(CHECK_IR_WORK)/cases/heavy.log
	grep -q 'IR DROP FAIL: heavy VDD drops' $(CHECK_IR_WORK)/cases/heavy.log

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
  $(CHECKS_LIB)/fakeregfile_128x64.lib
flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))
flat_spef = $(subst %,$(CHECK_VIEW_$(call flat_corner,$(1))),$(CHECK_FLAT_CLUSTER_SPEF)) \
  $(foreach copy,$(CHECK_FLAT_PARTITIONS),$(copy)=$(subst %,$(CHECK_VIEW_$(call flat_corner,$(1))),$(CHECK_FLAT_CHANNEL_SPEF)))

.PHONY: check-flat-timing check-flat-timing-cases

check-flat-timing: $(foreach mode,$(CHECK_FLAT_MODES),$(addprefix check-flat-timing-$(mode)-,$(CHECK_FLAT_CORNERS)))

check-flat-timing-%:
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
