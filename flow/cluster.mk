CLUSTER_BUILD ?= build/cluster
CLUSTER_WORK := $(CURDIR)/$(CLUSTER_BUILD)/orfs
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/cluster/base
CLUSTER_ABSTRACT := $(CURDIR)/$(CLUSTER_BUILD)/abstract
CLUSTER_CORES ?= 6

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin is barred on the command line.
# the partition's GDS, merged into the top's at the final stage
CHANNEL_GDS ?= build/channel/final.gds
CLUSTER_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/cluster/config.mk WORK_HOME=$(CLUSTER_WORK) \
	NUM_CORES=$(CLUSTER_CORES) CLUSTER_ABSTRACT=$(CLUSTER_ABSTRACT) CHANNEL_GDS=$(abspath $(CHANNEL_GDS)) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

# partition views
# The routed partition's views (make channel-views) are taken once the LEF and all three corners
# exist. Until then the top works from the estimate that scripts/channel_abstract.py writes from
# the RTL ports, with the outline and pins of the channel flow's placement where that exists.
CHANNEL_VIEWS ?= build/channel/views
CHANNEL_DB_RESULTS ?= build/channel/results/asap7/channel/base
CHANNEL_DB ?= $(firstword $(wildcard $(CHANNEL_DB_RESULTS)/6_final.odb $(CHANNEL_DB_RESULTS)/4_cts.odb))
CHANNEL_PLACED := $(wildcard $(CHANNEL_DB_RESULTS)/3_place.odb)
CHANNEL_VIEW_FILES := $(wildcard $(CHANNEL_VIEWS)/actsched_channel.lef $(CHANNEL_VIEWS)/actsched_channel_SS.lib \
	$(CHANNEL_VIEWS)/actsched_channel_TT.lib $(CHANNEL_VIEWS)/actsched_channel_FF.lib)

.PHONY: cluster-channel-views cluster-abstract cluster-synth cluster-floorplan cluster-place cluster-bumps cluster-ir-estimate \
	cluster-early cluster-picture cluster-bump-picture cluster-clean cluster-cts cluster-grt cluster-route cluster-final cluster-eco

cluster-channel-views: $(MACRO_VIEW_FILES)
	test -n "$(CHANNEL_DB)" || { echo "no channel database with a clock tree under $(CHANNEL_DB_RESULTS)"; exit 1; }
	for corner in SS TT FF; do \
	  CHANNEL_ODB=$(CHANNEL_DB) CHANNEL_SPEF=$(CHANNEL_DB_RESULTS)/6_final.spef CHANNEL_SDC=constraints/channel_func.sdc \
	  SCAN_ENABLE_FREE=1 CHANNEL_CORNER=$$corner CHANNEL_VIEWS=$(CHANNEL_VIEWS) openroad -no_init -exit scripts/channel_views.tcl || exit 1; \
	done

cluster-abstract: $(CLUSTER_ABSTRACT)/abstract.json

$(CLUSTER_ABSTRACT)/abstract.json: scripts/channel_abstract.py $(wildcard rtl/channel/*.sv) $(CHANNEL_VIEW_FILES) $(CHANNEL_PLACED)
	mkdir -p $(CLUSTER_ABSTRACT)
ifeq ($(words $(CHANNEL_VIEW_FILES)),4)
	cp $(CHANNEL_VIEW_FILES) $(CLUSTER_ABSTRACT)/
	echo '{"estimate": false, "from": "$(CHANNEL_VIEWS)"}' > $@
else ifneq ($(CHANNEL_PLACED),)
	echo "read_db $(CHANNEL_PLACED); write_abstract_lef -bloat_occupied_layers $(CLUSTER_BUILD)/channel_placed.lef" \
	  | openroad -no_init -exit
	python3 scripts/channel_abstract.py --out $(CLUSTER_ABSTRACT) --lef $(CLUSTER_BUILD)/channel_placed.lef
else
	python3 scripts/channel_abstract.py --out $(CLUSTER_ABSTRACT)
endif

cluster-synth: cluster-abstract
	$(CLUSTER_ORFS) synth

cluster-floorplan: cluster-synth
	$(CLUSTER_ORFS) floorplan

cluster-place: cluster-floorplan
	$(CLUSTER_ORFS) place
	cp $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_BUILD)/placed.odb

# The tree step takes the partition clock pins off the tree, builds the spine trunk to them and
# delays the register tree, then repairs timing with the SDC read again (cts_pre.tcl, cts_post.tcl).
cluster-cts: cluster-place
	$(CLUSTER_ORFS) cts
	cp $(CLUSTER_RESULTS)/4_cts.sdc $(CLUSTER_BUILD)/cts.sdc
	cp $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_BUILD)/cts.odb

cluster-grt: cluster-cts
	$(CLUSTER_ORFS) grt
	cp $(CLUSTER_RESULTS)/5_1_grt.odb $(CLUSTER_BUILD)/grt.odb

# Detailed routing runs on 8 threads and is bounded to six passes, so that a run ends in a known
# time; its leftover violations are reported, not repaired by further rounds after it. (The third
# top routed on 6 threads in 1 h 39 min.)
CLUSTER_ROUTE_ARGS := NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=6 SKIP_ANTENNA_REPAIR_POST_DRT=1
cluster-route: cluster-grt
	$(CLUSTER_ORFS) $(CLUSTER_ROUTE_ARGS) route
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_BUILD)/routed.odb

# density fill, the final report and the GDS, in which the partitions' cells stay empty until
# their own GDS exists (GDS_ALLOW_EMPTY)
# The ECO stage runs once for each final report that the flow writes: $(CLUSTER_BUILD)/eco.done
# is written when it ends, and a later make cluster-final (make views after make signoff) that
# finds the report older than that mark keeps the ECO's database, where it would otherwise take
# the database with the swaps already applied as its starting point and apply a second round.
cluster-final: cluster-route
	$(CLUSTER_ORFS) finish
	if [ ! -f $(CLUSTER_BUILD)/eco.done ] || [ $(CLUSTER_WORK)/logs/asap7/cluster/base/6_report.log -nt $(CLUSTER_BUILD)/eco.done ]; then \
	  rm -f $(CLUSTER_BUILD)/eco.done $(CLUSTER_RESULTS)/6_final_pre_eco.* && \
	  $(MAKE) --no-print-directory cluster-eco && touch $(CLUSTER_BUILD)/eco.done; \
	else \
	  echo "cluster-final: the ECO stage ran after the last final report ($(CLUSTER_BUILD)/eco.done); kept"; \
	fi
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/final.gds
	cp $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_BUILD)/final.v
	cp $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_BUILD)/final.odb

# hand-off views of the cluster: one Liberty view a corner and mode, each in a session of its own,
# and the abstract LEF (scripts/cluster_views.tcl), timed with the flow's parasitics and the
# partition's views of the same corner. The functional views hold scan_en and test_mode at 0; the
# shift views (actsched_cluster_shift_*.lib) are timed against scan_clk with test_mode at 1.
CLUSTER_VIEWS_DIR := $(CLUSTER_BUILD)/views
.PHONY: cluster-views
cluster-views: $(CLUSTER_VIEWS_DIR)/actsched_cluster_shift_FF.lib

$(CLUSTER_VIEWS_DIR)/actsched_cluster_shift_FF.lib: $(CLUSTER_BUILD)/final.odb scripts/cluster_views.tcl scripts/view_limits.tcl \
  constraints/cluster_func.sdc constraints/cluster_shift.sdc $(MACRO_VIEW_FILES)
	rm -rf $(CLUSTER_VIEWS_DIR)
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    CLUSTER_CORNER=$$corner CLUSTER_MODE=$$mode CLUSTER_ODB=$< CLUSTER_SDC=constraints/cluster_$$mode.sdc \
	    CLUSTER_SPEF=$(CLUSTER_RESULTS)/6_final.spef CLUSTER_PARTITION_VIEWS=$(CLUSTER_ABSTRACT) \
	    CLUSTER_VIEWS=$(CLUSTER_VIEWS_DIR) openroad -no_init -threads $(CLUSTER_CORES) -exit scripts/cluster_views.tcl \
	      > $(CLUSTER_BUILD)/views_$${mode}_$$corner.log || { tail -n 5 $(CLUSTER_BUILD)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

# bump map and feed points
# Both are committed: the bump map follows the die, the feed points follow the M9 straps.
cluster-bumps:
	python3 scripts/cluster_bumps.py $(CLUSTER_RESULTS)/cluster_plan.json --out signoff/cluster_bumps.csv
	CLUSTER_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb CLUSTER_BUMPS=signoff/cluster_bumps.csv \
	CLUSTER_SOURCES=signoff/cluster_sources.toml openroad -no_init -exit scripts/cluster_sources.tcl

# drop at peak and at 1.25 times peak: the sheet estimate that sized the straps, then the
# placed grid solved with the committed feed points
cluster-ir-estimate:
	python3 scripts/cluster_ir_estimate.py --plan $(CLUSTER_RESULTS)/cluster_plan.json \
		--grid $(CLUSTER_RESULTS)/cluster_grid.json --bumps signoff/cluster_bumps.csv
	mkdir -p $(CLUSTER_BUILD)/ir
	for scale in 1.0 1.25; do \
	  CLUSTER_ODB=$(CLUSTER_RESULTS)/3_place.odb CLUSTER_SOURCES=signoff/cluster_sources.toml CLUSTER_IR_SCALE=$$scale \
	  CLUSTER_IR_OUT=$(CLUSTER_BUILD)/ir openroad -no_init -threads $(CLUSTER_CORES) -exit scripts/cluster_ir_grid.tcl \
	    > $(CLUSTER_BUILD)/ir/grid_$$scale.log || exit 1; \
	  grep '^IR ' $(CLUSTER_BUILD)/ir/grid_$$scale.log; \
	done

cluster-early:
	signoff run signoff/cluster.toml -D views=$(CLUSTER_BUILD)/abstract --early $(CLUSTER_RESULTS)/3_place.odb --out $(CLUSTER_BUILD)/early

cluster-picture:
	python3 scripts/cluster_picture.py $(CLUSTER_RESULTS)/3_place.odb --out runs/cluster_placed.png

# the bump map over the placed floorplan (doc/integration.rst)
cluster-bump-picture:
	python3 scripts/cluster_picture.py $(CLUSTER_RESULTS)/3_place.odb --out runs/cluster_bumps.png --pixels-per-um 1.5 \
	  --bumps signoff/cluster_bumps.csv

cluster-clean:
	rm -rf $(CLUSTER_BUILD)

# Setup ECO on the routed top by Vt swap, judged on the flat cluster (flow/cluster/eco_vt.tcl, sta):
# the top's own cells on flat paths under CLUSTER_ECO_MARGIN at the slow corner in functional mode
# take their SLVT flavour; a swap whose cell carries a hold path under CLUSTER_ECO_HOLD_MARGIN at
# the fast corner, in functional or in shift mode, is dropped. The rest are applied to the routed
# top (flow/cluster/eco_vt_apply.tcl) and its GDS is streamed again. Each pass starts from the
# database that the final stage wrote (6_final_pre_eco.*), with the flow's own parasitics of both
# levels; each flat session takes about 23 GB, so they run one after another.
CLUSTER_ECO_MARGIN := 15
CLUSTER_ECO_HOLD_MARGIN := 10
CLUSTER_ECO_WORK := $(CLUSTER_BUILD)/eco
CLUSTER_ECO_BARRED := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# After the flat phases, a slew step (flow/cluster/eco_slew.tcl, the top alone at SS with the
# flow's parasitics) gives the SLVT flavour to each top cell that drives a pin over this bound, 20 ps
# under sign-off's 320 ps, and its swaps join the list that is applied.
CLUSTER_ECO_SLEW_BOUND := 300
cluster_eco_flat = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_VERILOG="$(CLUSTER_RESULTS)/6_final_pre_eco.v $(CHANNEL_DB_RESULTS)/6_final.v" \
  FLAT_SPEF="$(CLUSTER_RESULTS)/6_final.spef $(foreach k,0 1 2 3 4 5 6 7,u_channel$(k)=$(CHANNEL_DB_RESULTS)/6_final.spef)" \
  FLAT_SDC="$(CHECK_FLAT_SDC_$(1))" FLAT_REPORT=$(CLUSTER_ECO_WORK)/$(1)-$(2).rpt \
  ECO_FLAT_READ=scripts/flat_read.tcl ECO_BARRED='$(CLUSTER_ECO_BARRED)'

cluster-eco: $(MACRO_VIEW_FILES)
	mkdir -p $(CLUSTER_ECO_WORK)
	for ext in odb v def; do \
	  test -f $(CLUSTER_RESULTS)/6_final_pre_eco.$$ext || cp $(CLUSTER_RESULTS)/6_final.$$ext $(CLUSTER_RESULTS)/6_final_pre_eco.$$ext; \
	  cp $(CLUSTER_RESULTS)/6_final_pre_eco.$$ext $(CLUSTER_RESULTS)/6_final.$$ext; \
	done
	$(call cluster_eco_flat,func,slow) ECO_PHASE=setup ECO_MARGIN=$(CLUSTER_ECO_MARGIN) \
	  ECO_SWAPS=$(CLUSTER_ECO_WORK)/swaps_setup.txt \
	  $(CHECKS_STA) flow/cluster/eco_vt.tcl > $(CLUSTER_ECO_WORK)/setup.log 2>&1 || { tail -n 5 $(CLUSTER_ECO_WORK)/setup.log; exit 1; }
	grep '^eco_vt:' $(CLUSTER_ECO_WORK)/setup.log
	$(call cluster_eco_flat,func,fast) ECO_PHASE=hold ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) \
	  ECO_SWAPS=$(CLUSTER_ECO_WORK)/swaps_setup.txt ECO_SWAPS_OUT=$(CLUSTER_ECO_WORK)/swaps_func.txt \
	  $(CHECKS_STA) flow/cluster/eco_vt.tcl > $(CLUSTER_ECO_WORK)/hold_func.log 2>&1 || { tail -n 5 $(CLUSTER_ECO_WORK)/hold_func.log; exit 1; }
	grep '^eco_vt:' $(CLUSTER_ECO_WORK)/hold_func.log
	$(call cluster_eco_flat,shift,fast) ECO_PHASE=hold ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) \
	  ECO_SWAPS=$(CLUSTER_ECO_WORK)/swaps_func.txt ECO_SWAPS_OUT=$(CLUSTER_ECO_WORK)/swaps.txt \
	  $(CHECKS_STA) flow/cluster/eco_vt.tcl > $(CLUSTER_ECO_WORK)/hold_shift.log 2>&1 || { tail -n 5 $(CLUSTER_ECO_WORK)/hold_shift.log; exit 1; }
	grep '^eco_vt:' $(CLUSTER_ECO_WORK)/hold_shift.log
	ECO_LIBS="$(call cluster_corner_libs,SS)" ECO_VERILOG=$(CLUSTER_RESULTS)/6_final_pre_eco.v \
	  ECO_SPEF=$(CLUSTER_RESULTS)/6_final.spef ECO_SDC=constraints/cluster_func.sdc ECO_SLEW_BOUND=$(CLUSTER_ECO_SLEW_BOUND) \
	  ECO_BARRED='$(CLUSTER_ECO_BARRED)' ECO_SWAPS_OUT=$(CLUSTER_ECO_WORK)/swaps_slew.txt \
	  $(CHECKS_STA) flow/cluster/eco_slew.tcl > $(CLUSTER_ECO_WORK)/slew.log 2>&1 || { tail -n 5 $(CLUSTER_ECO_WORK)/slew.log; exit 1; }
	grep '^eco_slew:' $(CLUSTER_ECO_WORK)/slew.log
	sort -u -k1,1 $(CLUSTER_ECO_WORK)/swaps.txt $(CLUSTER_ECO_WORK)/swaps_slew.txt > $(CLUSTER_ECO_WORK)/swaps_all.txt
	ECO_ODB=$(CLUSTER_RESULTS)/6_final.odb ECO_SWAPS=$(CLUSTER_ECO_WORK)/swaps_all.txt ECO_VERILOG=$(CLUSTER_RESULTS)/6_final.v \
	  ECO_DEF=$(CLUSTER_RESULTS)/6_final.def openroad -no_init -exit flow/cluster/eco_vt_apply.tcl \
	  > $(CLUSTER_ECO_WORK)/apply.log 2>&1 || { tail -n 5 $(CLUSTER_ECO_WORK)/apply.log; exit 1; }
	grep '^eco_vt_apply:' $(CLUSTER_ECO_WORK)/apply.log
	$(CLUSTER_ORFS) do-gds
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/final.gds
	cp $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_BUILD)/final.v
	cp $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_BUILD)/final.odb

# Hold ECO on the routed top, after the Vt swaps: the top alone as sign-off reads it (its netlist,
# the partition's views, the flow's parasitics), each mode in a session of its own. Endpoints at the
# top with hold slack under CLUSTER_HOLD_ECO_MARGIN at the fast corner (flow/cluster/eco_hold_find.tcl)
# get a chain of CLUSTER_HOLD_ECO_CELL just ahead of their pin, cut to their setup slack at the slow
# corner, and the changed nets are routed again in detail (flow/cluster/eco_hold_apply.tcl); where
# the router stops on DRT-1231 at an untouched pin, the step runs again with that pin's net routed
# again too, up to four attempts, and the database is replaced only once an attempt ends clean. The
# fourth top (make signoff at bc1e0bc) missed hold by 12.5 ps at FF in sign-off, on the pause inputs
# of u_channel0 and u_channel4, where the flow's parasitics read 13.5 ps.
# Not yet part of cluster-eco: on the fourth top (18 cells before 12 endpoints, 31 nets routed
# again, the second attempt after a DRT-1231 stop) the detailed router met 395 M1 and M2 spacing
# markers in its first pass and still 392 in its second, and was stopped; the cause is not known.
CLUSTER_HOLD_ECO_MARGIN := 10
CLUSTER_HOLD_ECO_CELL := BUFx2_ASAP7_75t_R
# the cell's delay at FF and at SS, as the fourth top's reports give it (about 11 and 30 ps)
CLUSTER_HOLD_ECO_STEP := 10
CLUSTER_HOLD_ECO_STEP_SLOW := 30
CLUSTER_HOLD_ECO_SETUP_MARGIN := 20
CLUSTER_HOLD_ECO_THREADS := 4
cluster_corner_libs = $(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*) \
  $(MACRO_VIEWS)/fakeregfile_128x64_$(call lower,$(1)).lib $(CLUSTER_ABSTRACT)/actsched_channel_$(1).lib
cluster_eco_min = awk '{ if (!($$1 in m) || $$2 < m[$$1]) m[$$1] = $$2 } END { for (k in m) print k, m[k] }' $(1) | sort > $(2)

.PHONY: cluster-eco-hold
cluster-eco-hold: $(MACRO_VIEW_FILES)
	mkdir -p $(CLUSTER_ECO_WORK)
	for mode in func shift; do \
	  ECO_PHASE=hold ECO_LIBS="$(call cluster_corner_libs,FF)" ECO_VERILOG=$(CLUSTER_RESULTS)/6_final.v \
	    ECO_SPEF=$(CLUSTER_RESULTS)/6_final.spef ECO_SDC=constraints/cluster_$$mode.sdc \
	    ECO_HOLD_MARGIN=$(CLUSTER_HOLD_ECO_MARGIN) ECO_OUT=$(CLUSTER_ECO_WORK)/hold_$$mode.txt \
	    sta -no_init -threads 2 -exit flow/cluster/eco_hold_find.tcl > $(CLUSTER_ECO_WORK)/hold_find_$$mode.log 2>&1 \
	    || { tail -n 5 $(CLUSTER_ECO_WORK)/hold_find_$$mode.log; exit 1; }; \
	  grep '^eco_hold_find: [0-9w]' $(CLUSTER_ECO_WORK)/hold_find_$$mode.log; \
	done
	$(call cluster_eco_min,$(CLUSTER_ECO_WORK)/hold_func.txt $(CLUSTER_ECO_WORK)/hold_shift.txt,$(CLUSTER_ECO_WORK)/hold.txt)
	for mode in func shift; do \
	  ECO_PHASE=setup ECO_LIBS="$(call cluster_corner_libs,SS)" ECO_VERILOG=$(CLUSTER_RESULTS)/6_final.v \
	    ECO_SPEF=$(CLUSTER_RESULTS)/6_final.spef ECO_SDC=constraints/cluster_$$mode.sdc \
	    ECO_PINS=$(CLUSTER_ECO_WORK)/hold.txt ECO_OUT=$(CLUSTER_ECO_WORK)/setup_$$mode.txt \
	    sta -no_init -threads 2 -exit flow/cluster/eco_hold_find.tcl > $(CLUSTER_ECO_WORK)/setup_find_$$mode.log 2>&1 \
	    || { tail -n 5 $(CLUSTER_ECO_WORK)/setup_find_$$mode.log; exit 1; }; \
	done
	$(call cluster_eco_min,$(CLUSTER_ECO_WORK)/setup_func.txt $(CLUSTER_ECO_WORK)/setup_shift.txt,$(CLUSTER_ECO_WORK)/setup.txt)
	extra=; \
	for attempt in 1 2 3 4; do \
	  if ECO_ODB=$(CLUSTER_RESULTS)/6_final.odb ECO_ODB_OUT=$(CLUSTER_ECO_WORK)/hold.odb ECO_DEF=$(CLUSTER_ECO_WORK)/hold.def \
	    ECO_VERILOG=$(CLUSTER_ECO_WORK)/hold.v ECO_EXTRA_PINS="$$extra" \
	    ECO_LIBS="$(call cluster_corner_libs,SS)" ECO_HOLD=$(CLUSTER_ECO_WORK)/hold.txt ECO_SETUP=$(CLUSTER_ECO_WORK)/setup.txt \
	    ECO_HOLD_MARGIN=$(CLUSTER_HOLD_ECO_MARGIN) ECO_STEP=$(CLUSTER_HOLD_ECO_STEP) ECO_STEP_SLOW=$(CLUSTER_HOLD_ECO_STEP_SLOW) \
	    ECO_SETUP_MARGIN=$(CLUSTER_HOLD_ECO_SETUP_MARGIN) ECO_CELL=$(CLUSTER_HOLD_ECO_CELL) \
	    ECO_DRC_OUT=$(CLUSTER_ECO_WORK)/hold_drc.rpt ECO_ROUTE_PASSES=6 \
	    openroad -no_init -threads $(CLUSTER_HOLD_ECO_THREADS) -exit flow/cluster/eco_hold_apply.tcl \
	    > $(CLUSTER_ECO_WORK)/hold_apply.log 2>&1; then \
	    break; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(CLUSTER_ECO_WORK)/hold_apply.log | head -n 1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then tail -n 5 $(CLUSTER_ECO_WORK)/hold_apply.log; exit 1; fi; \
	  echo "eco_hold_apply: attempt $$attempt stopped at DRT-1231 on $$pin; its net is routed again too"; \
	  cp $(CLUSTER_ECO_WORK)/hold_apply.log $(CLUSTER_ECO_WORK)/hold_apply_attempt$$attempt.log; \
	  extra="$$extra $$pin"; \
	done
	grep '^eco_hold_apply:' $(CLUSTER_ECO_WORK)/hold_apply.log | tail -n 1
	cp $(CLUSTER_ECO_WORK)/hold.odb $(CLUSTER_RESULTS)/6_final.odb
	cp $(CLUSTER_ECO_WORK)/hold.def $(CLUSTER_RESULTS)/6_final.def
	cp $(CLUSTER_ECO_WORK)/hold.v $(CLUSTER_RESULTS)/6_final.v
