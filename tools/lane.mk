# Synthesis and layout of the hardened lane

LANE := $(BUILD)/lane
LANE_CONSTRAINTS := $(sort $(wildcard constraints/lane/*.sdc)) constraints/crossing_endpoints.sdc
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
