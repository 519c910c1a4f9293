# Back-end rules: clock tree, routing, ECO, finish, GDS and hand-off views

PYTHON_EXE ?= python3

# laypnr's extractor stops on any open or short. The ECO and finish stages
# time a layout that the router left with violations all the same, and the
# router's count tells of them.
EXTRACT_OPTIONS ?= -allow_connection_faults

CTS_INPUTS := flow/libraries.tcl flow/cts.tcl $(CONSTRAINTS)
ROUTE_INPUTS := flow/libraries.tcl flow/route.tcl
ECO_INPUTS := flow/libraries.tcl flow/eco.tcl $(CONSTRAINTS)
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

# Hand-off views, one corner a session
$(BUILD)/handoff/views.done: $(call stamp,views,$(VIEWS_INPUTS)) $(BUILD)/final/final.done $(BUILD)/final/duc.gds
	@mkdir -p $(BUILD)/handoff/work
	@echo "views: laypnr, log in $(BUILD)/handoff/views_*.log"
	for corner in ss ff; do \
	  IN_DB=$(BUILD)/final/duc.odb IN_DIR=$(BUILD)/final OUT_DIR=$(BUILD)/handoff VIEW_CORNER=$$corner \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit flow/views.tcl 2>&1 | tee $(BUILD)/handoff/views_$$corner.log || exit 1; \
	done
	cp $(BUILD)/final/duc.gds $(BUILD)/final/duc.v $(BUILD)/final/duc_ss.spef $(BUILD)/final/duc_ff.spef $(BUILD)/handoff/
	touch $@

# Picture of the final layout
$(BUILD)/final/duc.png: $(call stamp,final-picture,$(PICTURE_INPUTS)) $(BUILD)/final/duc.def
	DEF_FILE=$(BUILD)/final/duc.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log
