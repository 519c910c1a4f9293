# Back-end rules: clock tree, routing, ECO, finish, GDS and hand-off views

PYTHON_EXE ?= python3

# laypnr's extractor stops on any open or short. The ECO and finish stages
# time a layout that the router left with violations all the same, and the
# router's count tells of them.
EXTRACT_OPTIONS ?= -allow_connection_faults

CTS_INPUTS := flow/libraries.tcl flow/common.tcl flow/cts.tcl $(CONSTRAINTS)
ROUTE_INPUTS := flow/libraries.tcl flow/route.tcl
ECO_INPUTS := flow/libraries.tcl flow/common.tcl flow/eco.tcl flow/clock_balance.tcl $(CONSTRAINTS)
FINISH_INPUTS := flow/libraries.tcl flow/finish.tcl $(CONSTRAINTS)
GDS_INPUTS := flow/gds.py
VIEWS_INPUTS := flow/libraries.tcl flow/views.tcl $(CONSTRAINTS)

.PHONY: cts route eco finish gds views final-picture

cts: $(BUILD)/cts/duc.odb
route: $(BUILD)/route/duc.odb
eco: $(BUILD)/eco/duc.odb
finish: $(BUILD)/final/duc.def
gds: $(BUILD)/final/duc.gds
views: $(BUILD)/handoff/views.done
final-picture: $(BUILD)/final/duc.png

# Clock tree and repair
$(BUILD)/cts/cts.done: $(call stamp,cts,$(CTS_INPUTS)) $(BUILD)/place/duc.odb
	@mkdir -p $(BUILD)/cts/work
	@echo "cts: laypnr on $(THREADS) threads, log in $(BUILD)/cts/cts.log"
	IN_DB=$(BUILD)/place/duc.odb OUT_DIR=$(BUILD)/cts/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log
	$(call publish,$(BUILD)/cts/work/duc.odb,$(BUILD)/cts/duc.odb)
	touch $@

$(BUILD)/cts/duc.odb: $(BUILD)/cts/cts.done ;

# Global and detailed routing
$(BUILD)/route/route.done: $(call stamp,route,$(ROUTE_INPUTS)) $(BUILD)/cts/duc.odb
	@mkdir -p $(BUILD)/route/work
	@echo "route: laypnr on $(THREADS) threads, log in $(BUILD)/route/route.log"
	IN_DB=$(BUILD)/cts/duc.odb OUT_DIR=$(BUILD)/route/work THREADS=$(THREADS) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log
	$(call publish,$(BUILD)/route/work/duc.odb,$(BUILD)/route/duc.odb)
	$(call publish,$(BUILD)/route/work/duc.def,$(BUILD)/route/duc.def)
	$(call publish,$(BUILD)/route/work/duc.v,$(BUILD)/route/duc.v)
	touch $@

$(BUILD)/route/duc.odb $(BUILD)/route/duc.def $(BUILD)/route/duc.v: $(BUILD)/route/route.done ;

# Timing ECO on the routed layout, unchanged when nothing violates
$(BUILD)/eco/eco.done: $(call stamp,eco,$(ECO_INPUTS)) $(BUILD)/route/duc.odb
	@mkdir -p $(BUILD)/eco/work
	@echo "eco: laypnr on $(THREADS) threads, log in $(BUILD)/eco/eco.log"
	IN_DB=$(BUILD)/route/duc.odb OUT_DIR=$(BUILD)/eco/work THREADS=$(THREADS) EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log
	$(call publish,$(BUILD)/eco/work/duc.odb,$(BUILD)/eco/duc.odb)
	touch $@

$(BUILD)/eco/duc.odb: $(BUILD)/eco/eco.done ;

# Fill, final database, netlists, parasitics and reports
$(BUILD)/final/final.done: $(call stamp,finish,$(FINISH_INPUTS)) $(BUILD)/eco/duc.odb
	@mkdir -p $(BUILD)/final/work
	@echo "finish: laypnr on $(THREADS) threads, log in $(BUILD)/final/finish.log"
	IN_DB=$(BUILD)/eco/duc.odb OUT_DIR=$(BUILD)/final/work EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log
	for file in duc.odb duc.def duc.v duc_power.v duc_ss.spef duc_ff.spef; do \
	  $(call publish,$(BUILD)/final/work/$$file,$(BUILD)/final/$$file); done
	touch $@

$(BUILD)/final/duc.def $(BUILD)/final/duc.odb $(BUILD)/final/duc.v: $(BUILD)/final/final.done ;

# GDS merge with KLayout
$(BUILD)/final/duc.gds: $(call stamp,gds,$(GDS_INPUTS)) $(BUILD)/final/duc.def
	@echo "gds: KLayout merge, log in $(BUILD)/final/gds.log"
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/duc.def $(BUILD)/final/work/duc.gds 2>&1 | tee $(BUILD)/final/gds.log
	$(call publish,$(BUILD)/final/work/duc.gds,$@)

# Hand-off views
# Each timing view is written in a session of its own. ASAP7 has one set of
# RC rules, so the SS, TT and FF parasitics are one extraction under three
# names, as sign-off reads them.
HANDOFF := $(BUILD)/handoff
VIEW_THREADS ?= 2
TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
HANDOFF_FILES := duc.gds duc.lef duc.v duc_power.v duc_ss.spef duc_tt.spef duc_ff.spef \
  duc_func.sdc duc_shift.sdc $(TIMING_VIEWS:%=duc_%.lib) crossing_report.log divider_phase.log
VIEW_SPEFS := $(HANDOFF)/duc_ss.spef $(HANDOFF)/duc_tt.spef $(HANDOFF)/duc_ff.spef
VIEW_STAMP := $(call stamp,views,$(VIEWS_INPUTS))

$(HANDOFF)/duc.gds: $(BUILD)/final/duc.gds
	@mkdir -p $(HANDOFF)
	$(call publish,$<,$@)

$(HANDOFF)/duc.v $(HANDOFF)/duc_power.v $(HANDOFF)/duc_ss.spef $(HANDOFF)/duc_ff.spef: $(HANDOFF)/%: $(BUILD)/final/final.done
	@mkdir -p $(HANDOFF)
	$(call publish,$(BUILD)/final/$*,$@)

$(HANDOFF)/duc_tt.spef: $(BUILD)/final/final.done
	@mkdir -p $(HANDOFF)
	$(call publish,$(BUILD)/final/duc_ss.spef,$@)

$(HANDOFF)/work/duc_%.lib: $(VIEW_STAMP) $(VIEW_SPEFS)
	@mkdir -p $(HANDOFF)/work
	rm -f $@
	@echo "views: $* timing model, laypnr log in $(HANDOFF)/work/views_$*.log"
	IN_DB=$(BUILD)/final/duc.odb IN_DIR=$(HANDOFF) OUT_DIR=$(HANDOFF)/work VIEW=$* \
	  $(LAYPNR) -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl > $(HANDOFF)/work/views_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF)/work/views_$*.log; exit 1; }

$(HANDOFF)/work/abstract.done: $(VIEW_STAMP) $(HANDOFF)/duc_ss.spef
	@mkdir -p $(HANDOFF)/work
	@echo "views: abstract and constraints, laypnr log in $(HANDOFF)/work/views_abstract.log"
	IN_DB=$(BUILD)/final/duc.odb IN_DIR=$(HANDOFF) OUT_DIR=$(HANDOFF)/work VIEW=abstract \
	  $(LAYPNR) -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl > $(HANDOFF)/work/views_abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF)/work/views_abstract.log; exit 1; }
	touch $@

.SECONDARY: $(TIMING_VIEWS:%=$(HANDOFF)/work/duc_%.lib)

$(HANDOFF)/duc_%.lib: $(HANDOFF)/work/duc_%.lib
	$(call publish,$<,$@)

$(HANDOFF)/duc.lef $(HANDOFF)/duc_func.sdc $(HANDOFF)/duc_shift.sdc: $(HANDOFF)/%: $(HANDOFF)/work/abstract.done
	$(call publish,$(HANDOFF)/work/$*,$@)

# Team checks on the final layout, kept as reports
$(HANDOFF)/crossing_report.log: $(BUILD)/final/final.done checks/crossing_report.tcl checks/layout_common.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory check-crossings CHECK_DB=$(BUILD)/final/duc.odb CHECK_SPEF=$(BUILD)/final/duc_ss.spef
	grep -q '^crossing_report: PASS' $(CHECK_BUILD)/crossing_report.log
	cp $(CHECK_BUILD)/crossing_report.log $@

$(HANDOFF)/divider_phase.log: checks/divider_phase.sh tests/divider_phase_tb.v $(RTL)
	@mkdir -p $(HANDOFF)/work
	checks/divider_phase.sh > $(HANDOFF)/work/divider_phase.log
	for log in $(CHECK_BUILD)/divider/logs/*_shift0.log; do \
	  echo; echo "== $$log"; cat $$log; done >> $(HANDOFF)/work/divider_phase.log
	mv $(HANDOFF)/work/divider_phase.log $@

$(HANDOFF)/views.done: $(HANDOFF_FILES:%=$(HANDOFF)/%)
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "views: FAIL $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@for file in $(HANDOFF)/*; do \
	  case " $(HANDOFF_FILES) views.done work " in *" $${file##*/} "*) ;; *) echo "views: removing $$file"; rm -f $$file ;; esac; \
	done
	@echo "views: $(words $(HANDOFF_FILES)) views in $(HANDOFF)"
	touch $@

# Picture of the final layout
$(BUILD)/final/duc.png: $(call stamp,final-picture,$(PICTURE_INPUTS)) $(BUILD)/final/duc.def
	DEF_FILE=$(BUILD)/final/duc.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log
