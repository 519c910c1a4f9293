# Tool commands and the rules that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Generic names for the scripts outside this folder
LAYOUT_TOOL = $(LAYPNR)

# Timer settings that the flat checks read after the constraints
export CHECK_TIMER_SETTINGS := tools/flat_timer.tcl
export CHECK_CROSSTALK_SETTINGS := tools/crosstalk_timer.tcl
export POPPY

# Synthesis
$(BUILD)/synth/synth.done: $(call stamp,synth,$(SYNTH_INPUTS))
	@mkdir -p $(BUILD)/synth/work
	@echo "synth: gatesyn on $(THREADS) threads, log in $(BUILD)/synth/synth.log"
	$(GATESYN) tools/synth.tcl $(BUILD)/synth/work $(THREADS) 2>&1 | tee $(BUILD)/synth/synth.log
	$(call publish,$(BUILD)/synth/work/duc.v,$(BUILD)/synth/duc.v)
	touch $@

$(BUILD)/synth/duc.v: $(BUILD)/synth/synth.done ;

# Floorplan, scan swap and power grid
$(BUILD)/floorplan/floorplan.done: $(call stamp,floorplan,$(FLOORPLAN_INPUTS)) $(BUILD)/synth/duc.v $(ABSTRACTS)
	@mkdir -p $(BUILD)/floorplan/work
	@echo "floorplan: laypnr on $(THREADS) threads, log in $(BUILD)/floorplan/floorplan.log"
	NETLIST=$(BUILD)/synth/duc.v OUT_DIR=$(BUILD)/floorplan/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log
	$(call publish,$(BUILD)/floorplan/work/duc.odb,$(BUILD)/floorplan/duc.odb)
	touch $@

$(BUILD)/floorplan/duc.odb: $(BUILD)/floorplan/floorplan.done ;

# Placement, scan stitching and design repair
$(BUILD)/place/place.done: $(call stamp,place,$(PLACE_INPUTS)) $(BUILD)/floorplan/duc.odb
	@mkdir -p $(BUILD)/place/work
	@echo "place: laypnr on $(THREADS) threads, log in $(BUILD)/place/place.log"
	IN_DB=$(BUILD)/floorplan/duc.odb OUT_DIR=$(BUILD)/place/work \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log
	IN_DB=$(BUILD)/place/work/duc.odb OUT_DIR=$(BUILD)/place/work SDC_FILE=constraints/func.sdc \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/report.tcl 2>&1 | tee $(BUILD)/place/report_func.log
	$(call publish,$(BUILD)/place/work/duc.odb,$(BUILD)/place/duc.odb)
	$(call publish,$(BUILD)/place/work/duc.def,$(BUILD)/place/duc.def)
	touch $@

$(BUILD)/place/duc.odb $(BUILD)/place/duc.def: $(BUILD)/place/place.done ;
