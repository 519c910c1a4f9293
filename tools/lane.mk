# Synthesis and layout of the hardened lane

LANE := $(BUILD)/lane
LANE_CONSTRAINTS := $(sort $(wildcard constraints/lane/*.sdc)) constraints/lane/context.tcl constraints/crossing_endpoints.sdc
LANE_SYNTH_INPUTS := $(RTL) $(LANE_CONSTRAINTS) flow/libraries.tcl tools/synth_lane.tcl

.PHONY: lane-synth

lane-synth: $(LANE)/synth/lane.v

# Synthesis
$(LANE)/synth/synth.done: $(call stamp,lane-synth,$(LANE_SYNTH_INPUTS))
	@mkdir -p $(LANE)/synth/work
	@echo "lane-synth: gatesyn on $(THREADS) threads, log in $(LANE)/synth/synth.log"
	$(GATESYN) tools/synth_lane.tcl $(LANE)/synth/work $(THREADS) 2>&1 | tee $(LANE)/synth/synth.log
	$(call publish,$(LANE)/synth/work/lane.v,$(LANE)/synth/lane.v)
	touch $@

$(LANE)/synth/lane.v: $(LANE)/synth/synth.done ;

# Floorplan, scan swap and power grid
LANE_FLOORPLAN_INPUTS := flow/libraries.tcl flow/abstracts.sh flow/scan.tcl flow/lane/floorplan.tcl flow/lane/pdn.tcl

.PHONY: lane-floorplan

lane-floorplan: $(LANE)/floorplan/lane.odb

$(LANE)/floorplan/floorplan.done: $(call stamp,lane-floorplan,$(LANE_FLOORPLAN_INPUTS)) $(LANE)/synth/lane.v $(ABSTRACTS)
	@mkdir -p $(LANE)/floorplan/work
	@echo "lane-floorplan: laypnr on $(THREADS) threads, log in $(LANE)/floorplan/floorplan.log"
	NETLIST=$(LANE)/synth/lane.v OUT_DIR=$(LANE)/floorplan/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/lane/floorplan.tcl 2>&1 | tee $(LANE)/floorplan/floorplan.log
	$(call publish,$(LANE)/floorplan/work/lane.odb,$(LANE)/floorplan/lane.odb)
	$(call publish,$(LANE)/floorplan/work/lane.def,$(LANE)/floorplan/lane.def)
	touch $@

$(LANE)/floorplan/lane.odb $(LANE)/floorplan/lane.def: $(LANE)/floorplan/floorplan.done ;

# Early abstract from the floorplan
.PHONY: lane-abstract lane-floorplan-picture

lane-abstract: $(LANE)/early/lane.lef

$(LANE)/early/lane.lef: $(call stamp,lane-abstract,flow/lane/abstract.tcl) $(LANE)/floorplan/lane.odb
	@mkdir -p $(LANE)/early/work
	@echo "lane-abstract: laypnr, log in $(LANE)/early/abstract.log"
	IN_DB=$(LANE)/floorplan/lane.odb OUT_DIR=$(LANE)/early/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/lane/abstract.tcl 2>&1 | tee $(LANE)/early/abstract.log
	$(call publish,$(LANE)/early/work/lane.lef,$@)

# Pictures
lane-floorplan-picture: $(LANE)/lane_floorplan.png

$(LANE)/lane_%.png: $(call stamp,lane-picture,flow/lane/picture.tcl) $(LANE)/%/lane.def
	DEF_FILE=$(LANE)/$*/lane.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/lane/picture.tcl 2>&1 | tail -3

# Placement, scan stitching and design repair
# Chains 0 to 2 hold the core-derived flops and chain 3 the clk_fh flops.
LANE_SCAN_PLAN := core 3 {clk_div4_free clk_lane_div4 clk_lane_div2} clk_fh 1 clk_fh
LANE_LEVEL = DESIGN=lane SDC_DIR=constraints/lane
LANE_PLACE_INPUTS := flow/libraries.tcl flow/common.tcl flow/place.tcl flow/scan.tcl flow/report.tcl $(LANE_CONSTRAINTS)

.PHONY: lane-place

lane-place: $(LANE)/place/lane.odb

$(LANE)/place/place.done: $(call stamp,lane-place,$(LANE_PLACE_INPUTS)) $(LANE)/floorplan/lane.odb
	@mkdir -p $(LANE)/place/work
	@echo "lane-place: laypnr on $(THREADS) threads, log in $(LANE)/place/place.log"
	$(LANE_LEVEL) SCAN_PLAN='$(LANE_SCAN_PLAN)' IN_DB=$(LANE)/floorplan/lane.odb OUT_DIR=$(LANE)/place/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(LANE)/place/place.log
	for mode in func shift; do \
	  IN_DB=$(LANE)/place/work/lane.odb OUT_DIR=$(LANE)/place/work SDC_FILE=constraints/lane/$$mode.sdc \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit flow/report.tcl 2>&1 | tee $(LANE)/place/report_$$mode.log; done
	$(call publish,$(LANE)/place/work/lane.odb,$(LANE)/place/lane.odb)
	$(call publish,$(LANE)/place/work/lane.def,$(LANE)/place/lane.def)
	touch $@

$(LANE)/place/lane.odb $(LANE)/place/lane.def: $(LANE)/place/place.done ;

# Early timing views from the placed lane, one session a view
LANE_TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))

.PHONY: lane-early-views

lane-early-views: $(LANE_TIMING_VIEWS:%=$(LANE)/early/lane_%.lib)

$(LANE)/early/lane_%.lib: $(call stamp,lane-early-views,flow/lane/early_views.tcl $(LANE_CONSTRAINTS)) $(LANE)/place/lane.odb
	@mkdir -p $(LANE)/early/work
	@echo "lane-early-views: $* timing model, log in $(LANE)/early/work/views_$*.log"
	IN_DB=$(LANE)/place/lane.odb OUT_DIR=$(LANE)/early/work VIEW=$* \
	  $(LAYPNR) -no_init -threads 2 -exit flow/lane/early_views.tcl > $(LANE)/early/work/views_$*.log 2>&1 \
	  || { tail -5 $(LANE)/early/work/views_$*.log; exit 1; }
	$(call publish,$(LANE)/early/work/lane_$*.lib,$@)

# Clock tree and repair
LANE_CTS_INPUTS := flow/libraries.tcl flow/common.tcl flow/lane/cts.tcl flow/lane/routing.tcl $(LANE_CONSTRAINTS)

.PHONY: lane-cts

lane-cts: $(LANE)/cts/lane.odb

$(LANE)/cts/cts.done: $(call stamp,lane-cts,$(LANE_CTS_INPUTS)) $(LANE)/place/lane.odb
	@mkdir -p $(LANE)/cts/work
	@echo "lane-cts: laypnr on $(THREADS) threads, log in $(LANE)/cts/cts.log"
	IN_DB=$(LANE)/place/lane.odb OUT_DIR=$(LANE)/cts/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/lane/cts.tcl 2>&1 | tee $(LANE)/cts/cts.log
	$(call publish,$(LANE)/cts/work/lane.odb,$(LANE)/cts/lane.odb)
	touch $@

$(LANE)/cts/lane.odb: $(LANE)/cts/cts.done ;

# Global and detailed routing
LANE_ROUTE_INPUTS := flow/libraries.tcl flow/route.tcl flow/lane/routing.tcl $(LANE_CONSTRAINTS)

.PHONY: lane-route

lane-route: $(LANE)/route/lane.odb

$(LANE)/route/route.done: $(call stamp,lane-route,$(LANE_ROUTE_INPUTS)) $(LANE)/cts/lane.odb
	@mkdir -p $(LANE)/route/work
	@echo "lane-route: laypnr on $(THREADS) threads, log in $(LANE)/route/route.log"
	$(LANE_LEVEL) IN_DB=$(LANE)/cts/lane.odb OUT_DIR=$(LANE)/route/work THREADS=$(THREADS) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/route.tcl 2>&1 | tee $(LANE)/route/route.log
	for file in lane.odb lane.def lane.v; do \
	  $(call publish,$(LANE)/route/work/$$file,$(LANE)/route/$$file); done
	touch $@

$(LANE)/route/lane.odb $(LANE)/route/lane.def $(LANE)/route/lane.v: $(LANE)/route/route.done ;

# Timing ECO on the routed lane, with the lane's own clock balance
LANE_ECO_INPUTS := flow/libraries.tcl flow/common.tcl flow/eco.tcl flow/lane/clock_balance.tcl flow/lane/routing.tcl $(LANE_CONSTRAINTS)

.PHONY: lane-eco lane-finish lane-gds

lane-eco: $(LANE)/eco/lane.odb

$(LANE)/eco/eco.done: $(call stamp,lane-eco,$(LANE_ECO_INPUTS)) $(LANE)/route/lane.odb
	@mkdir -p $(LANE)/eco/work
	@echo "lane-eco: laypnr on $(THREADS) threads, log in $(LANE)/eco/eco.log"
	$(LANE_LEVEL) CLOCK_BALANCE=flow/lane/clock_balance.tcl IN_DB=$(LANE)/route/lane.odb OUT_DIR=$(LANE)/eco/work THREADS=$(THREADS) \
	  EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee $(LANE)/eco/eco.log
	$(call publish,$(LANE)/eco/work/lane.odb,$(LANE)/eco/lane.odb)
	touch $@

$(LANE)/eco/lane.odb: $(LANE)/eco/eco.done ;

# Fill, final database, netlists, parasitics and reports
LANE_FINISH_INPUTS := flow/libraries.tcl flow/finish.tcl $(LANE_CONSTRAINTS)
LANE_FINAL_FILES := lane.odb lane.def lane.v lane_power.v lane_ss.spef lane_ff.spef

lane-finish: $(LANE)/final/lane.def

$(LANE)/final/final.done: $(call stamp,lane-finish,$(LANE_FINISH_INPUTS)) $(LANE)/eco/lane.odb
	@mkdir -p $(LANE)/final/work
	@echo "lane-finish: laypnr on $(THREADS) threads, log in $(LANE)/final/finish.log"
	$(LANE_LEVEL) IN_DB=$(LANE)/eco/lane.odb OUT_DIR=$(LANE)/final/work EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/finish.tcl 2>&1 | tee $(LANE)/final/finish.log
	for file in $(LANE_FINAL_FILES); do \
	  $(call publish,$(LANE)/final/work/$$file,$(LANE)/final/$$file); done
	touch $@

$(addprefix $(LANE)/final/,$(LANE_FINAL_FILES)): $(LANE)/final/final.done ;

# GDS merge with KLayout
lane-gds: $(LANE)/final/lane.gds

$(LANE)/final/lane.gds: $(call stamp,lane-gds,flow/gds.py flow/lane/gds.py) $(LANE)/final/lane.def
	@echo "lane-gds: KLayout merge, log in $(LANE)/final/gds.log"
	$(PYTHON_EXE) flow/lane/gds.py $(LANE)/final/lane.def $(LANE)/final/work/lane.gds 2>&1 | tee $(LANE)/final/gds.log
	$(call publish,$(LANE)/final/work/lane.gds,$@)

# Hand-off views
# Each timing view is written in a session of its own by the shared views
# script, with the supply pins on the lane's M7 straps.
LANE_HANDOFF := $(LANE)/handoff
LANE_VIEW_INPUTS := flow/libraries.tcl flow/views.tcl $(LANE_CONSTRAINTS)
LANE_HANDOFF_FILES := lane.lef lane.gds lane.v lane_ss.spef lane_tt.spef lane_ff.spef \
  $(LANE_TIMING_VIEWS:%=lane_%.lib)
LANE_VIEW_LEVEL = $(LANE_LEVEL) VIEW_SUPPLY_LAYERS=M7 IN_DB=$(LANE)/final/lane.odb IN_DIR=$(LANE_HANDOFF) \
  OUT_DIR=$(LANE_HANDOFF)/work

.PHONY: lane-views lane-signoff lane-early-signoff

lane-views: $(LANE_HANDOFF)/views.done

$(LANE_HANDOFF)/lane.gds: $(LANE)/final/lane.gds
	@mkdir -p $(LANE_HANDOFF)
	$(call publish,$<,$@)

$(LANE_HANDOFF)/lane.v $(LANE_HANDOFF)/lane_ss.spef $(LANE_HANDOFF)/lane_ff.spef: $(LANE_HANDOFF)/%: $(LANE)/final/final.done
	@mkdir -p $(LANE_HANDOFF)
	$(call publish,$(LANE)/final/$*,$@)

$(LANE_HANDOFF)/lane_tt.spef: $(LANE)/final/final.done
	@mkdir -p $(LANE_HANDOFF)
	$(call publish,$(LANE)/final/lane_ss.spef,$@)

$(LANE_HANDOFF)/work/lane_%.lib: $(call stamp,lane-views,$(LANE_VIEW_INPUTS)) \
    $(LANE_HANDOFF)/lane_ss.spef $(LANE_HANDOFF)/lane_tt.spef $(LANE_HANDOFF)/lane_ff.spef
	@mkdir -p $(LANE_HANDOFF)/work
	rm -f $@
	@echo "lane-views: $* timing model, log in $(LANE_HANDOFF)/work/views_$*.log"
	$(LANE_VIEW_LEVEL) VIEW=$* $(LAYPNR) -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl \
	  > $(LANE_HANDOFF)/work/views_$*.log 2>&1 || { tail -5 $(LANE_HANDOFF)/work/views_$*.log; exit 1; }

.SECONDARY: $(LANE_TIMING_VIEWS:%=$(LANE_HANDOFF)/work/lane_%.lib)

$(LANE_HANDOFF)/lane_%.lib: $(LANE_HANDOFF)/work/lane_%.lib
	$(call publish,$<,$@)

$(LANE_HANDOFF)/work/lane.lef: $(call stamp,lane-views,$(LANE_VIEW_INPUTS)) $(LANE_HANDOFF)/lane_ss.spef
	@mkdir -p $(LANE_HANDOFF)/work
	@echo "lane-views: abstract, log in $(LANE_HANDOFF)/work/views_abstract.log"
	$(LANE_VIEW_LEVEL) VIEW=abstract $(LAYPNR) -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl \
	  > $(LANE_HANDOFF)/work/views_abstract.log 2>&1 || { tail -5 $(LANE_HANDOFF)/work/views_abstract.log; exit 1; }

$(LANE_HANDOFF)/lane.lef: $(LANE_HANDOFF)/work/lane.lef
	$(call publish,$<,$@)

$(LANE_HANDOFF)/views.done: $(LANE_HANDOFF_FILES:%=$(LANE_HANDOFF)/%)
	@for file in $(LANE_HANDOFF_FILES); do \
	  test -s $(LANE_HANDOFF)/$$file || { echo "lane-views: FAIL $(LANE_HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@echo "lane-views: $(words $(LANE_HANDOFF_FILES)) views in $(LANE_HANDOFF)"
	touch $@

# Sign-off of the lane
lane-signoff: $(LANE)/final/lane.def $(LANE)/final/lane.gds $(LANE_HANDOFF)/views.done
	signoff run signoff/lane.toml --out $(BUILD)/signoff/lane

lane-early-signoff: $(LANE)/place/lane.def
	signoff run signoff/lane.toml --early $(LANE)/place/lane.def --out $(BUILD)/signoff/lane-early
