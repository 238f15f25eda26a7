export FLOW_HOME ?= /opt/orfs/flow

# score macro views
# The kit's view of the score macro is typical only, so each corner's view is derived from it at
# run time (scripts/macro_views.py).
export MACRO_VIEWS := $(CURDIR)/build/macro
MACRO_VIEW_FILES := $(foreach corner,ss tt ff,$(MACRO_VIEWS)/fakeregfile_128x64_$(corner).lib)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: macro-views
macro-views: $(MACRO_VIEW_FILES)

$(MACRO_VIEW_FILES) &: scripts/macro_views.py
	python3 scripts/macro_views.py $(MACRO_VIEWS)

CHANNEL_WORK := build/channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/channel/base
CHANNEL_THREADS := 6
# DFFHQx4 has no scan twin, and the platform's own list would replace this one if it were set
# in the design configuration.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
CHANNEL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/channel/config.mk WORK_HOME=$(CURDIR)/$(CHANNEL_WORK) \
  NUM_CORES=$(CHANNEL_THREADS) DONT_USE_CELLS='$(CHANNEL_DONT_USE)'

CHANNEL_RTL := $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv))
CHANNEL_INPUTS_synth := $(CHANNEL_RTL) constraints/channel_func.sdc \
  flow/channel/config.mk flow/channel/synth.mk $(MACRO_VIEWS)/fakeregfile_128x64_ss.lib \
  $(MACRO_VIEWS)/fakeregfile_128x64_ff.lib
CHANNEL_INPUTS_floorplan := $(CHANNEL_WORK)/synth.v flow/channel/floorplan.mk \
  flow/channel/outline.tcl flow/channel/pins.tcl flow/channel/macros.tcl flow/channel/pdn.tcl
CHANNEL_INPUTS_global := $(CHANNEL_WORK)/floorplan.odb flow/channel/place.mk \
  flow/channel/scan_stitch.tcl flow/common/checks.tcl
CHANNEL_INPUTS_place := $(CHANNEL_WORK)/global_placed.odb flow/channel/place.mk \
  flow/channel/place_repair.tcl flow/common/checks.tcl
CHANNEL_INPUTS_cts := $(CHANNEL_WORK)/placed.odb flow/channel/cts.mk flow/channel/route.mk flow/channel/cts_pre.tcl \
  flow/channel/cts_post.tcl flow/channel/icg_clone.tcl flow/common/post_cts.tcl constraints/channel_func.sdc
CHANNEL_INPUTS_grt := $(CHANNEL_WORK)/cts.odb flow/channel/route.mk flow/channel/grt_pre.tcl flow/channel/grt_post.tcl \
  flow/channel/clock_balance.tcl
CHANNEL_INPUTS_route := $(CHANNEL_WORK)/grt.odb flow/channel/route.mk
# Settings that only one stage reads, given on the flow's command line and kept in that stage's
# digest. Routing runs on 8 threads; detailed routing is bounded to six passes so that a run
# ends in a known time (run 6: four passes took 1 h 57 min, the fourth 17 min with 43
# violations left), and its leftover violations are reported, not repaired by further rounds
# after it.
CHANNEL_ROUTE_THREADS := 8
# After global routing the clock groups are balanced with BUFx2 SLVT delay buffers of about
# 22 ps at SS, one a round while a group is early by 0.6 of that, up to half a buffer under the
# latest group (flow/channel/grt_post.tcl).
CHANNEL_ARGS_grt := NUM_CORES=$(CHANNEL_ROUTE_THREADS) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/channel/grt_pre.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/channel/grt_post.tcl CLOCK_DELAY_BUFFER=BUFx2_ASAP7_75t_SL \
  CLOCK_DELAY_STEP=22 CLOCK_TARGET_BELOW=11
CHANNEL_ARGS_route := NUM_CORES=$(CHANNEL_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=6 SKIP_ANTENNA_REPAIR_POST_DRT=1
CHANNEL_INPUTS_final := $(CHANNEL_WORK)/routed_eco.odb flow/channel/route.mk flow/channel/eco_vt.tcl

.PHONY: channel-cts channel-grt channel-route channel-final channel-views
.PHONY: channel-synth channel-floorplan channel-global-place channel-place channel-check channel-check-cases channel-early channel-report channel-inputs

channel-synth: $(CHANNEL_WORK)/synth.v
channel-floorplan: $(CHANNEL_WORK)/floorplan.odb
channel-global-place: $(CHANNEL_WORK)/global_placed.odb
channel-place: $(CHANNEL_WORK)/placed.odb
channel-cts: $(CHANNEL_WORK)/cts.odb
channel-grt: $(CHANNEL_WORK)/grt.odb
channel-route: $(CHANNEL_WORK)/routed.odb
channel-final: $(CHANNEL_WORK)/final.odb

# input digests
# Each stage depends on a digest of its inputs' content, which is rewritten only when that
# content changes, so a touched but unchanged file redoes nothing.
$(CHANNEL_WORK)/%.inputs: channel-inputs
	@mkdir -p $(@D)
	@sha256sum $(CHANNEL_INPUTS_$*) > $@.new
	@echo '$(CHANNEL_DONT_USE) $(CHANNEL_THREADS)' >> $@.new
	$(if $(CHANNEL_ARGS_$*),@echo '$(CHANNEL_ARGS_$*)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANNEL_WORK)/synth.inputs: $(MACRO_VIEW_FILES)
$(CHANNEL_WORK)/floorplan.inputs: $(CHANNEL_WORK)/synth.v
$(CHANNEL_WORK)/global.inputs: $(CHANNEL_WORK)/floorplan.odb
$(CHANNEL_WORK)/place.inputs: $(CHANNEL_WORK)/global_placed.odb
$(CHANNEL_WORK)/cts.inputs: $(CHANNEL_WORK)/placed.odb
$(CHANNEL_WORK)/grt.inputs: $(CHANNEL_WORK)/cts.odb
$(CHANNEL_WORK)/route.inputs: $(CHANNEL_WORK)/grt.odb
$(CHANNEL_WORK)/final.inputs: $(CHANNEL_WORK)/routed_eco.odb

# stages
$(CHANNEL_WORK)/synth.v: $(CHANNEL_WORK)/synth.inputs
	$(CHANNEL_ORFS) clean_synth
	$(CHANNEL_ORFS) synth
	cp $(CHANNEL_RESULTS)/1_2_yosys.v $@

$(CHANNEL_WORK)/floorplan.odb: $(CHANNEL_WORK)/floorplan.inputs
	$(CHANNEL_ORFS) do-floorplan
	cp $(CHANNEL_RESULTS)/2_floorplan.odb $@

# Global placement ends with scan stitching and the flow checks, which is as far as CI goes.
$(CHANNEL_WORK)/global_placed.odb: $(CHANNEL_WORK)/global.inputs
	$(CHANNEL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CHANNEL_RESULTS)/3_3_place_gp.odb $@

$(CHANNEL_WORK)/placed.odb: $(CHANNEL_WORK)/place.inputs
	$(CHANNEL_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(CHANNEL_RESULTS)/3_place.sdc $(CHANNEL_WORK)/placed.sdc
	cp $(CHANNEL_RESULTS)/3_place.odb $@

# The tree step takes the macros' clock pins off the tree and hangs them on the register tree,
# then repairs timing with the SDC read again (cts_pre.tcl, cts_post.tcl).
$(CHANNEL_WORK)/cts.odb: $(CHANNEL_WORK)/cts.inputs
	$(CHANNEL_ORFS) do-cts
	cp $(CHANNEL_RESULTS)/4_cts.sdc $(CHANNEL_WORK)/cts.sdc
	cp $(CHANNEL_RESULTS)/4_cts.odb $@

$(CHANNEL_WORK)/grt.odb: $(CHANNEL_WORK)/grt.inputs
	$(CHANNEL_ORFS) $(CHANNEL_ARGS_grt) do-5_1_grt
	cp $(CHANNEL_RESULTS)/5_1_grt.odb $@

$(CHANNEL_WORK)/routed.odb: $(CHANNEL_WORK)/route.inputs
	$(CHANNEL_ORFS) $(CHANNEL_ARGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(CHANNEL_RESULTS)/5_route.odb $@

# density fill, the final report with the extracted parasitics, the setup ECO by Vt swap on those
# parasitics (flow/channel/eco_vt.tcl: SLVT flavours share footprint and pins, so no wire
# changes; the drivers of pins over the slew bound as well), and the GDS streamed from the ECO's
# DEF (the macro's cell stays empty: it has no layout). 6_final_pre_eco.odb keeps the database before the swaps.
CHANNEL_ECO_MARGIN := 5
# drivers of pins over this slew at SS take their SLVT flavour too: 20 ps under sign-off's 320 ps
CHANNEL_ECO_SLEW_BOUND := 300
# Registers that take a slower flavour for hold (flow/channel/eco_vt.tcl), read from a layout's
# sign-off at FF; empty for channel run 15, whose sign-off meets hold without a swap.
CHANNEL_ECO_HOLD_SLOWER :=
CHANNEL_ARGS_final := ECO_MARGIN=$(CHANNEL_ECO_MARGIN) ECO_SLEW_BOUND=$(CHANNEL_ECO_SLEW_BOUND) \
  ECO_HOLD_SLOWER='$(CHANNEL_ECO_HOLD_SLOWER)'
$(CHANNEL_WORK)/final.odb: $(CHANNEL_WORK)/final.inputs
	cp $(CHANNEL_WORK)/routed_eco.odb $(CHANNEL_RESULTS)/5_route.odb
	$(CHANNEL_ORFS) do-finish
	cp $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final_pre_eco.odb
	ECO_ODB=$(CHANNEL_RESULTS)/6_final.odb ECO_SPEF=$(CHANNEL_RESULTS)/6_final.spef ECO_SDC=constraints/channel_func.sdc \
	  ECO_VERILOG=$(CHANNEL_RESULTS)/6_final.v ECO_DEF=$(CHANNEL_RESULTS)/6_final.def $(CHANNEL_ARGS_final) \
	  openroad -no_init -threads $(CHANNEL_THREADS) -exit flow/channel/eco_vt.tcl > $(CHANNEL_WORK)/eco_vt.log
	grep '^eco_vt:' $(CHANNEL_WORK)/eco_vt.log
	$(CHANNEL_ORFS) do-gds
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_WORK)/final.gds
	cp $(CHANNEL_RESULTS)/6_final.v $(CHANNEL_WORK)/final.v
	cp $(CHANNEL_RESULTS)/6_final.sdc $(CHANNEL_WORK)/final.sdc
	cp $(CHANNEL_RESULTS)/6_final.odb $@

# ECO on the routed database ahead of the final stage (flow/channel/route_eco.tcl): the macro
# clock buffers move onto the core grid's VDD straps, leaf clock buffers whose registers see more
# than CHANNEL_ECO_CLOCK_SLEW at the typical corner move to their registers, buffers of signal nets
# over CHANNEL_ECO_SIGNAL_SLEW move to their loads, the clock port's tree buffers between root and
# leaves move along their rows onto a strap, and the nets of the router's leftover markers are
# routed again. Its detailed route takes about 18 GB.
CHANNEL_REPORTS := $(CHANNEL_WORK)/reports/asap7/channel/base
CHANNEL_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHANNEL_TT_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(CHANNEL_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))) $(MACRO_VIEWS)/fakeregfile_128x64_tt.lib
# 10 ps under sign-off's bound of 60 ps at the typical corner
CHANNEL_ECO_CLOCK_SLEW := 50
# sign-off's bound of 320 ps, less the fast corner's 20 ps over the typical one and 10 ps
CHANNEL_ECO_SIGNAL_SLEW := 290
CHANNEL_INPUTS_eco := $(CHANNEL_WORK)/routed.odb flow/channel/eco_clock_slew.tcl flow/channel/route_eco.tcl \
  constraints/channel_func.sdc
# The ECO's detailed route runs on 8 threads, beside other runs (it ran alone on 14 until run 9).
# At 8 threads its third pass once stopped twice on DRT-1231 (no access point) at the scan-enable
# pin below, whose net it had ripped up; the net is routed again from scratch. Where the router
# stops on DRT-1231 at another pin (run 8: a queue register's D pin, two minutes into the first
# pass), the recipe runs the ECO again with that pin's net added, up to four attempts.
CHANNEL_ECO_THREADS := 8
CHANNEL_ECO_EXTRA_PINS := u_score.g_macro\[2\].u_pipeline.s2_high\[46\]$$_DFF_P_/SE
CHANNEL_ARGS_eco := NUM_CORES=$(CHANNEL_ECO_THREADS) ECO_CLOCK_SLEW=$(CHANNEL_ECO_CLOCK_SLEW) \
  ECO_SIGNAL_SLEW=$(CHANNEL_ECO_SIGNAL_SLEW) ECO_ROUTE_PASSES=6 \
  ECO_EXTRA_PINS=$(CHANNEL_ECO_EXTRA_PINS)
$(CHANNEL_WORK)/eco.inputs: $(CHANNEL_WORK)/routed.odb

.PHONY: channel-eco
channel-eco: $(CHANNEL_WORK)/routed_eco.odb

$(CHANNEL_WORK)/routed_eco.odb: $(CHANNEL_WORK)/eco.inputs
	@test -n "$(word 16,$(CHANNEL_TT_LIBS))" || { echo "typical-corner Liberty views missing: $(CHANNEL_TT_LIBS)"; exit 1; }
	ECO_ODB=$(CHANNEL_WORK)/routed.odb ECO_SDC=constraints/channel_func.sdc ECO_LIBS='$(CHANNEL_TT_LIBS)' \
	  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SPEF=$(CHANNEL_WORK)/routed_tt.spef \
	  ECO_CLOCK_SLEW=$(CHANNEL_ECO_CLOCK_SLEW) ECO_SIGNAL_SLEW=$(CHANNEL_ECO_SIGNAL_SLEW) ECO_MOVES=$(CHANNEL_WORK)/eco_moves.txt \
	  openroad -no_init -threads $(CHANNEL_THREADS) -exit flow/channel/eco_clock_slew.tcl > $(CHANNEL_WORK)/eco_clock_slew.log
	grep '^eco_clock_slew:' $(CHANNEL_WORK)/eco_clock_slew.log
	extra='$(CHANNEL_ECO_EXTRA_PINS)'; \
	for attempt in 1 2 3 4; do \
	  if ECO_ODB=$(CHANNEL_WORK)/routed.odb ECO_DRC_REPORT=$(CHANNEL_REPORTS)/5_route_drc.rpt \
	    ECO_MOVES=$(CHANNEL_WORK)/eco_moves.txt ECO_ROUTE_PASSES=6 ECO_EXTRA_PINS="$$extra" \
	    ECO_DRC_OUT=$(CHANNEL_WORK)/route_eco_drc.rpt ECO_ODB_OUT=$@.new \
	    openroad -no_init -threads $(CHANNEL_ECO_THREADS) -exit flow/channel/route_eco.tcl > $(CHANNEL_WORK)/route_eco.log; then \
	    break; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(CHANNEL_WORK)/route_eco.log | head -n 1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then tail -n 5 $(CHANNEL_WORK)/route_eco.log; exit 1; fi; \
	  echo "route_eco: attempt $$attempt stopped at DRT-1231 on $$pin; its net is routed again too"; \
	  cp $(CHANNEL_WORK)/route_eco.log $(CHANNEL_WORK)/route_eco_attempt$$attempt.log; \
	  extra="$$extra $$pin"; \
	done
	grep '^route_eco:' $(CHANNEL_WORK)/route_eco.log
	mv $@.new $@

# hand-off views for the top: the abstract LEF and one Liberty view a corner, each corner in a
# session of its own (scripts/channel_views.tcl)
# The views are written with scan_en and test_mode free (SCAN_ENABLE_FREE), so that they carry
# the arcs by which the top's shift mode times scan_en into the partitions. Sign-off's functional
# mode holds both at 0, and the top's flow cuts scan_en, so functional timing is unchanged.
CHANNEL_VIEWS_DIR := $(CHANNEL_WORK)/views
channel-views: $(CHANNEL_VIEWS_DIR)/actsched_channel_FF.lib

$(CHANNEL_VIEWS_DIR)/actsched_channel_FF.lib: $(CHANNEL_WORK)/final.odb scripts/channel_views.tcl scripts/view_limits.tcl constraints/channel_func.sdc \
  $(MACRO_VIEW_FILES)
	rm -rf $(CHANNEL_VIEWS_DIR)
	for corner in SS TT FF; do \
	  CHANNEL_ODB=$< CHANNEL_SPEF=$(CHANNEL_RESULTS)/6_final.spef CHANNEL_SDC=constraints/channel_func.sdc \
	  SCAN_ENABLE_FREE=1 CHANNEL_CORNER=$$corner CHANNEL_VIEWS=$(CHANNEL_VIEWS_DIR) openroad -no_init -exit scripts/channel_views.tcl \
	    > $(CHANNEL_WORK)/views_$$corner.log || exit 1; \
	done

# checks on the placed partition
CHANNEL_CHECK = openroad -no_init -threads $(CHANNEL_THREADS) -exit scripts/check_floorplan.tcl

CHANNEL_CHECKED ?= $(CHANNEL_WORK)/placed.odb

channel-check: $(CHANNEL_CHECKED)
	CHECK_ODB=$< CHECK_CONFIG=flow/channel/config.mk $(CHANNEL_CHECK)

# bad inputs, each of which the check must refuse
channel-check-cases: $(CHANNEL_CHECKED)
	CHECK_SOURCE=$< CHECK_ODB=$(CHANNEL_WORK)/turned_macro.odb \
	  openroad -no_init -exit tests/cases/floorplan_turned_macro.tcl
	! CHECK_ODB=$(CHANNEL_WORK)/turned_macro.odb CHECK_CONFIG=flow/channel/config.mk $(CHANNEL_CHECK) \
	  > $(CHANNEL_WORK)/turned_macro.log
	grep -q 'pins away from the queue' $(CHANNEL_WORK)/turned_macro.log
	grep -q 'req_valid is on the south edge' $(CHANNEL_WORK)/turned_macro.log
	! CHECK_ODB=$< CHECK_CONFIG=tests/cases/channel_m7.mk $(CHANNEL_CHECK) > $(CHANNEL_WORK)/m7.log
	grep -q 'MAX_ROUTING_LAYER is M7' $(CHANNEL_WORK)/m7.log
	for fault in sdc endpoint macro supply; do \
	  ! SCAN_ENABLE_FREE=1 CHANNEL_SDC=constraints/channel_func.sdc REPORTS_DIR=$(CHANNEL_WORK) CHECK_ODB=$< \
	    CHECK_FAULT=$$fault openroad -no_init -threads $(CHANNEL_THREADS) -exit tests/cases/flow_checks_fault.tcl \
	    > $(CHANNEL_WORK)/fault_$$fault.log || exit 1; \
	  grep -q 'FLW-0941' $(CHANNEL_WORK)/fault_$$fault.log || exit 1; \
	done

channel-early: $(CHANNEL_CHECKED)
	signoff run signoff/channel.toml --early $< --out $(CHANNEL_WORK)/early

# timing at SS and the placement picture for runs/
channel-report: $(CHANNEL_CHECKED) $(MACRO_VIEW_FILES)
	mkdir -p $(CHANNEL_WORK)/reports
	REPORT_ODB=$< REPORT_SDC=constraints/channel_func.sdc REPORT_OUT=$(CHANNEL_WORK)/reports/placed_func.rpt \
	  openroad -no_init -threads $(CHANNEL_THREADS) -exit scripts/report_placed.tcl
	IMAGE_ODB=$< IMAGE_BOXES=$(CHANNEL_WORK)/placed_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(CHANNEL_WORK)/placed_boxes.txt $(CHANNEL_WORK)/placed.png 400
