# Synthesis and layout of duc4

DUC4 := $(BUILD)/duc4
DUC4_CONSTRAINTS := $(sort $(wildcard constraints/duc4/*.sdc)) $(CONSTRAINTS)
# The stages up to the ECO read the layout constraints alone
DUC4_FLOW_CONSTRAINTS := constraints/duc4/flow.sdc $(CONSTRAINTS)

# Lane views
# The final views of the lane are the default. Early runs take the abstract
# and timing models that the lane writes from its floorplan and placement
# with LANE_VIEWS=$(BUILD)/lane/early. An empty DUC4_SYNTH_LIBERTY synthesizes
# against the black box's default budgets, for a lane model that gatesyn
# cannot time (FLOW-042 on a lane clock pin without arcs).
LANE_VIEWS ?= $(BUILD)/lane/handoff
DUC4_LANE_LIBERTY ?= $(LANE_VIEWS)/lane_func_ss.lib
DUC4_SYNTH_LIBERTY ?= $(DUC4_LANE_LIBERTY)

DUC4_SYNTH_INPUTS := $(RTL) $(DUC4_FLOW_CONSTRAINTS) flow/libraries.tcl tools/synth_duc4.tcl $(DUC4_SYNTH_LIBERTY)

.PHONY: duc4-synth

duc4-synth: $(DUC4)/synth/duc4.v

# Synthesis
$(DUC4)/synth/synth.done: $(call stamp,duc4-synth,$(DUC4_SYNTH_INPUTS)) $(DUC4_SYNTH_LIBERTY)
	@mkdir -p $(DUC4)/synth/work
	@echo "duc4-synth: gatesyn on $(THREADS) threads, log in $(DUC4)/synth/synth.log"
	$(GATESYN) tools/synth_duc4.tcl $(DUC4)/synth/work $(THREADS) '$(DUC4_SYNTH_LIBERTY)' 2>&1 | tee $(DUC4)/synth/synth.log
	$(call publish,$(DUC4)/synth/work/duc4.v,$(DUC4)/synth/duc4.v)
	touch $@

$(DUC4)/synth/duc4.v: $(DUC4)/synth/synth.done ;

# Lane area after the scan swap, for the outline
DUC4_LANE_NETLIST := $(BUILD)/lane/synth/lane.v
DUC4_LANE_LEF := $(LANE_VIEWS)/lane.lef

$(DUC4)/floorplan/lane_area.txt: $(call stamp,duc4-lane-area,flow/libraries.tcl flow/scan.tcl flow/duc4/lane_area.tcl $(DUC4_LANE_NETLIST)) $(DUC4_LANE_NETLIST)
	@mkdir -p $(DUC4)/floorplan/work
	@echo "duc4-floorplan: lane area by laypnr, log in $(DUC4)/floorplan/lane_area.log"
	LANE_NETLIST=$(DUC4_LANE_NETLIST) OUT_FILE=$(DUC4)/floorplan/work/lane_area.txt \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/duc4/lane_area.tcl 2>&1 | tee $(DUC4)/floorplan/lane_area.log
	$(call publish,$(DUC4)/floorplan/work/lane_area.txt,$@)

# Floorplan, scan swap and power grid
DUC4_FLOORPLAN_INPUTS := flow/libraries.tcl flow/abstracts.sh flow/scan.tcl flow/duc4/floorplan.tcl flow/duc4/pdn.tcl \
  $(DUC4_LANE_LEF)

.PHONY: duc4-floorplan duc4-place

duc4-floorplan: $(DUC4)/floorplan/duc4.odb

$(DUC4)/floorplan/floorplan.done: $(call stamp,duc4-floorplan,$(DUC4_FLOORPLAN_INPUTS)) $(DUC4)/synth/duc4.v \
  $(DUC4)/floorplan/lane_area.txt $(DUC4_LANE_LEF) $(ABSTRACTS)
	@mkdir -p $(DUC4)/floorplan/work
	@echo "duc4-floorplan: laypnr on $(THREADS) threads, log in $(DUC4)/floorplan/floorplan.log"
	NETLIST=$(DUC4)/synth/duc4.v OUT_DIR=$(DUC4)/floorplan/work LANE_LEF=$(DUC4_LANE_LEF) \
	  LANE_AREA=$(DUC4)/floorplan/lane_area.txt \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/duc4/floorplan.tcl 2>&1 | tee $(DUC4)/floorplan/floorplan.log
	$(call publish,$(DUC4)/floorplan/work/duc4.odb,$(DUC4)/floorplan/duc4.odb)
	$(call publish,$(DUC4)/floorplan/work/duc4.def,$(DUC4)/floorplan/duc4.def)
	touch $@

$(DUC4)/floorplan/duc4.odb $(DUC4)/floorplan/duc4.def: $(DUC4)/floorplan/floorplan.done ;

# Placement, scan stitching through the lanes and repair
DUC4_PLACE_INPUTS := flow/duc4/regions.tcl flow/libraries.tcl flow/common.tcl flow/scan.tcl flow/duc4/scan.tcl flow/duc4/place.tcl flow/duc4/report.tcl \
  $(DUC4_CONSTRAINTS) $(DUC4_LANE_LIBERTY)

duc4-place: $(DUC4)/place/duc4.odb

$(DUC4)/place/place.done: $(call stamp,duc4-place,$(DUC4_PLACE_INPUTS)) $(DUC4)/floorplan/duc4.odb $(DUC4_LANE_LIBERTY)
	@mkdir -p $(DUC4)/place/work
	@echo "duc4-place: laypnr on $(THREADS) threads, log in $(DUC4)/place/place.log"
	IN_DB=$(DUC4)/floorplan/duc4.odb OUT_DIR=$(DUC4)/place/work LANE_LIBERTY='$(DUC4_LANE_LIBERTY)' \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/duc4/place.tcl 2>&1 | tee $(DUC4)/place/place.log
	for mode in func shift; do \
	  IN_DB=$(DUC4)/place/work/duc4.odb OUT_DIR=$(DUC4)/place/work MODE=$$mode LANE_VIEWS='$(if $(DUC4_LANE_LIBERTY),$(LANE_VIEWS))' \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit flow/duc4/report.tcl 2>&1 | tee $(DUC4)/place/report_$$mode.log || exit 1; \
	done
	$(call publish,$(DUC4)/place/work/duc4.odb,$(DUC4)/place/duc4.odb)
	$(call publish,$(DUC4)/place/work/duc4.def,$(DUC4)/place/duc4.def)
	touch $@

$(DUC4)/place/duc4.odb $(DUC4)/place/duc4.def: $(DUC4)/place/place.done ;

# Clock tree, lane clock feeds and repair
DUC4_CTS_INPUTS := flow/duc4/regions.tcl flow/libraries.tcl flow/common.tcl flow/duc4/cts.tcl flow/duc4/lane_clock.tcl $(DUC4_FLOW_CONSTRAINTS) \
  $(LANE_VIEWS)/lane_func_ss.lib $(LANE_VIEWS)/lane_func_ff.lib

.PHONY: duc4-cts duc4-route duc4-eco duc4-finish duc4-gds

duc4-cts: $(DUC4)/cts/duc4.odb

$(DUC4)/cts/cts.done: $(call stamp,duc4-cts,$(DUC4_CTS_INPUTS)) $(DUC4)/place/duc4.odb $(LANE_VIEWS)/lane_func_ff.lib
	@mkdir -p $(DUC4)/cts/work
	@echo "duc4-cts: laypnr on $(THREADS) threads, log in $(DUC4)/cts/cts.log"
	IN_DB=$(DUC4)/place/duc4.odb OUT_DIR=$(DUC4)/cts/work LANE_VIEWS=$(LANE_VIEWS) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/duc4/cts.tcl 2>&1 | tee $(DUC4)/cts/cts.log
	$(call publish,$(DUC4)/cts/work/duc4.odb,$(DUC4)/cts/duc4.odb)
	touch $@

$(DUC4)/cts/duc4.odb: $(DUC4)/cts/cts.done ;

# Global and detailed routing on the shared stage script
DUC4_LEVEL := DESIGN=duc4 SDC_DIR=constraints/duc4

duc4-route: $(DUC4)/route/duc4.odb

$(DUC4)/route/route.done: $(call stamp,duc4-route,flow/libraries.tcl flow/route.tcl flow/duc4/routing.tcl $(DUC4_FLOW_CONSTRAINTS)) \
  $(DUC4)/cts/duc4.odb
	@mkdir -p $(DUC4)/route/work
	@echo "duc4-route: laypnr on $(THREADS) threads, log in $(DUC4)/route/route.log"
	IN_DB=$(DUC4)/cts/duc4.odb OUT_DIR=$(DUC4)/route/work THREADS=$(THREADS) $(DUC4_LEVEL) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/route.tcl 2>&1 | tee $(DUC4)/route/route.log
	for file in duc4.odb duc4.def duc4.v; do \
	  $(call publish,$(DUC4)/route/work/$$file,$(DUC4)/route/$$file); done
	touch $@

$(DUC4)/route/duc4.odb $(DUC4)/route/duc4.def $(DUC4)/route/duc4.v: $(DUC4)/route/route.done ;

# Timing ECO on the routed layout, with duc4's own clock balance
duc4-eco: $(DUC4)/eco/duc4.odb

DUC4_ECO_INPUTS := flow/duc4/regions.tcl flow/libraries.tcl flow/common.tcl flow/eco.tcl flow/duc4/routing.tcl flow/duc4/clock_balance.tcl \
  flow/duc4/lane_clock.tcl tools/duc4_layout.tcl $(DUC4_FLOW_CONSTRAINTS) constraints/lane/context.tcl $(DUC4_LANE_LIBERTY) \
  $(LANE_VIEWS)/lane_func_ss.lib $(LANE_VIEWS)/lane_func_ff.lib

$(DUC4)/eco/eco.done: $(call stamp,duc4-eco,$(DUC4_ECO_INPUTS)) $(DUC4)/route/duc4.odb $(LANE_VIEWS)/lane_func_ff.lib
	@mkdir -p $(DUC4)/eco/work
	@echo "duc4-eco: laypnr on $(THREADS) threads, log in $(DUC4)/eco/eco.log"
	IN_DB=$(DUC4)/route/duc4.odb OUT_DIR=$(DUC4)/eco/work THREADS=$(THREADS) EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
	  $(DUC4_LEVEL) CLOCK_BALANCE=flow/duc4/clock_balance.tcl LANE_VIEWS=$(LANE_VIEWS) \
	  BLOCK_LIBERTY='$(LANE_VIEWS)/lane_func_ss.lib $(LANE_VIEWS)/lane_func_ff.lib' LAYOUT_SETTINGS=tools/duc4_layout.tcl \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee $(DUC4)/eco/eco.log
	$(call publish,$(DUC4)/eco/work/duc4.odb,$(DUC4)/eco/duc4.odb)
	touch $@

$(DUC4)/eco/duc4.odb: $(DUC4)/eco/eco.done ;

# Fill, final database, netlists and parasitics
duc4-finish: $(DUC4)/final/duc4.def

$(DUC4)/final/final.done: $(call stamp,duc4-finish,flow/libraries.tcl flow/finish.tcl $(DUC4_CONSTRAINTS)) $(DUC4)/eco/duc4.odb
	@mkdir -p $(DUC4)/final/work
	@echo "duc4-finish: laypnr on $(THREADS) threads, log in $(DUC4)/final/finish.log"
	IN_DB=$(DUC4)/eco/duc4.odb OUT_DIR=$(DUC4)/final/work EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' $(DUC4_LEVEL) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/finish.tcl 2>&1 | tee $(DUC4)/final/finish.log
	for file in duc4.odb duc4.def duc4.v duc4_power.v duc4_ss.spef duc4_ff.spef; do \
	  $(call publish,$(DUC4)/final/work/$$file,$(DUC4)/final/$$file); done
	touch $@

$(DUC4)/final/duc4.def $(DUC4)/final/duc4.odb $(DUC4)/final/duc4.v: $(DUC4)/final/final.done ;

# GDS merge with the lane's layout placed four times
duc4-gds: $(DUC4)/final/duc4.gds

$(DUC4)/final/duc4.gds: $(call stamp,duc4-gds,flow/gds.py flow/duc4/gds.py) $(DUC4)/final/duc4.def $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane.gds
	@echo "duc4-gds: KLayout merge, log in $(DUC4)/final/gds.log"
	$(PYTHON_EXE) flow/duc4/gds.py $(DUC4)/final/duc4.def $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane.gds \
	  $(DUC4)/final/work/duc4.gds 2>&1 | tee $(DUC4)/final/gds.log
	$(call publish,$(DUC4)/final/work/duc4.gds,$@)

# Hand-off views
# Each timing view is written in a session of its own, from both levels timed
# flat as the flat checks time them. duc4's netlists hold the lane as a cell,
# so the lane's netlists and parasitics go with them.
DUC4_HANDOFF := $(DUC4)/handoff
DUC4_HANDOFF_FILES := duc4.gds duc4.lef duc4.v duc4_power.v duc4_ss.spef duc4_tt.spef duc4_ff.spef \
  duc4_func.sdc duc4_shift.sdc $(TIMING_VIEWS:%=duc4_%.lib) \
  lane.v lane_power.v lane_ss.spef lane_tt.spef lane_ff.spef
DUC4_VIEW_STAMP := $(call stamp,duc4-views,flow/libraries.tcl flow/views.tcl flow/duc4/views.tcl $(DUC4_CONSTRAINTS) \
  checks/layout_common.tcl checks/flat_common.tcl $(CHECK_TIMER_SETTINGS) $(TIMING_VIEWS:%=$(LANE_VIEWS)/lane_%.lib))
DUC4_VIEW_LANES := $(foreach lane,0 1 2 3,u_duc.gen_lane[$(lane)].u_lane)
duc4_view_flat = CHECK_TOP=duc4 CHECK_NETLISTS='$(DUC4_HANDOFF)/lane.v $(DUC4_HANDOFF)/duc4.v' \
  CHECK_SPEF=$(DUC4_HANDOFF)/duc4_$(1).spef \
  CHECK_BLOCK_SPEFS='$(foreach lane,$(DUC4_VIEW_LANES),$(lane) $(DUC4_HANDOFF)/lane_$(1).spef)'

DUC4_VIEW_SPEFS := $(DUC4_HANDOFF)/duc4_ss.spef $(DUC4_HANDOFF)/duc4_tt.spef $(DUC4_HANDOFF)/duc4_ff.spef

.PHONY: duc4-views

duc4-views: $(DUC4_HANDOFF)/views.done

$(DUC4_HANDOFF)/duc4.gds: $(DUC4)/final/duc4.gds
	@mkdir -p $(DUC4_HANDOFF)
	$(call publish,$<,$@)

$(DUC4_HANDOFF)/duc4.v $(DUC4_HANDOFF)/duc4_power.v $(DUC4_HANDOFF)/duc4_ss.spef $(DUC4_HANDOFF)/duc4_ff.spef: $(DUC4_HANDOFF)/%: $(DUC4)/final/final.done
	@mkdir -p $(DUC4_HANDOFF)
	$(call publish,$(DUC4)/final/$*,$@)

$(DUC4_HANDOFF)/duc4_tt.spef: $(DUC4)/final/final.done
	@mkdir -p $(DUC4_HANDOFF)
	$(call publish,$(DUC4)/final/duc4_ss.spef,$@)

$(DUC4_HANDOFF)/lane.v $(DUC4_HANDOFF)/lane_power.v $(DUC4_HANDOFF)/lane_ss.spef $(DUC4_HANDOFF)/lane_ff.spef: $(DUC4_HANDOFF)/%: $(LANE)/final/final.done
	@mkdir -p $(DUC4_HANDOFF)
	$(call publish,$(LANE)/final/$*,$@)

$(DUC4_HANDOFF)/lane_tt.spef: $(LANE)/final/final.done
	@mkdir -p $(DUC4_HANDOFF)
	$(call publish,$(LANE)/final/lane_ss.spef,$@)

# The lane's models stay prerequisites, so that every view of a build comes
# from one lane layout.
$(DUC4_HANDOFF)/work/duc4_%.lib: $(DUC4_VIEW_STAMP) $(DUC4_VIEW_SPEFS) $(LANE_VIEWS)/lane_%.lib \
  $(DUC4_HANDOFF)/duc4.v $(DUC4_HANDOFF)/lane.v $(DUC4_HANDOFF)/lane_ss.spef $(DUC4_HANDOFF)/lane_tt.spef $(DUC4_HANDOFF)/lane_ff.spef
	@mkdir -p $(DUC4_HANDOFF)/work
	rm -f $@
	@echo "duc4-views: $* timing model, laypnr log in $(DUC4_HANDOFF)/work/views_$*.log"
	IN_DB=$(DUC4)/final/duc4.odb IN_DIR=$(DUC4_HANDOFF) OUT_DIR=$(DUC4_HANDOFF)/work VIEW=$* LANE_VIEWS=$(LANE_VIEWS) \
	  $(call duc4_view_flat,$(word 2,$(subst _, ,$*))) $(DUC4_LEVEL) $(LAYPNR) -no_init -threads $(VIEW_THREADS) -exit flow/duc4/views.tcl > $(DUC4_HANDOFF)/work/views_$*.log 2>&1 \
	  || { tail -5 $(DUC4_HANDOFF)/work/views_$*.log; exit 1; }

$(DUC4_HANDOFF)/work/abstract.done: $(DUC4_VIEW_STAMP) $(DUC4_HANDOFF)/duc4_ss.spef $(LANE_VIEWS)/lane_func_ss.lib
	@mkdir -p $(DUC4_HANDOFF)/work
	@echo "duc4-views: abstract and constraints, laypnr log in $(DUC4_HANDOFF)/work/views_abstract.log"
	IN_DB=$(DUC4)/final/duc4.odb IN_DIR=$(DUC4_HANDOFF) OUT_DIR=$(DUC4_HANDOFF)/work VIEW=abstract LANE_VIEWS=$(LANE_VIEWS) \
	  $(DUC4_LEVEL) $(LAYPNR) -no_init -threads $(VIEW_THREADS) -exit flow/duc4/views.tcl > $(DUC4_HANDOFF)/work/views_abstract.log 2>&1 \
	  || { tail -5 $(DUC4_HANDOFF)/work/views_abstract.log; exit 1; }
	touch $@

.SECONDARY: $(TIMING_VIEWS:%=$(DUC4_HANDOFF)/work/duc4_%.lib)

$(DUC4_HANDOFF)/duc4_%.lib: $(DUC4_HANDOFF)/work/duc4_%.lib
	$(call publish,$<,$@)

$(DUC4_HANDOFF)/duc4.lef $(DUC4_HANDOFF)/duc4_func.sdc $(DUC4_HANDOFF)/duc4_shift.sdc: $(DUC4_HANDOFF)/%: $(DUC4_HANDOFF)/work/abstract.done
	$(call publish,$(DUC4_HANDOFF)/work/$*,$@)

$(DUC4_HANDOFF)/views.done: $(DUC4_HANDOFF_FILES:%=$(DUC4_HANDOFF)/%)
	@for file in $(DUC4_HANDOFF_FILES); do \
	  test -s $(DUC4_HANDOFF)/$$file || { echo "duc4-views: FAIL $(DUC4_HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@echo "duc4-views: $(words $(DUC4_HANDOFF_FILES)) views in $(DUC4_HANDOFF)"
	touch $@

# Pictures
$(DUC4)/final/duc4.png: $(call stamp,duc4-picture,flow/duc4/picture.tcl) $(DUC4)/final/duc4.def
	DEF_FILE=$(DUC4)/final/duc4.def IMAGE=$@ LANE_LEF=$(DUC4_LANE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/duc4/picture.tcl 2>&1 | tee $(DUC4)/final/picture.log

# Sign-off
# The lane's whole run must come first, because the check levels reads it.
.PHONY: duc4-signoff

duc4-signoff: $(DUC4)/final/duc4.def $(DUC4)/final/duc4.gds duc4-views
	signoff run signoff/duc4.toml --out $(BUILD)/signoff/duc4
