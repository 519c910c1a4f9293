# Synthesis and layout of duc4

DUC4 := $(BUILD)/duc4
DUC4_CONSTRAINTS := $(sort $(wildcard constraints/duc4/*.sdc)) $(CONSTRAINTS)

# Lane views
# The final views of the lane are the default. Early runs take the abstract
# and timing models that the lane writes from its floorplan and placement
# with LANE_VIEWS=$(BUILD)/lane/early. An empty DUC4_LANE_LIBERTY synthesizes
# against the black box's default budgets.
LANE_VIEWS ?= $(BUILD)/lane/handoff
DUC4_LANE_LIBERTY ?= $(LANE_VIEWS)/lane_func_ss.lib

DUC4_SYNTH_INPUTS := $(RTL) $(DUC4_CONSTRAINTS) flow/libraries.tcl tools/synth_duc4.tcl $(DUC4_LANE_LIBERTY)

.PHONY: duc4-synth

duc4-synth: $(DUC4)/synth/duc4.v

# Synthesis
$(DUC4)/synth/synth.done: $(call stamp,duc4-synth,$(DUC4_SYNTH_INPUTS)) $(DUC4_LANE_LIBERTY)
	@mkdir -p $(DUC4)/synth/work
	@echo "duc4-synth: gatesyn on $(THREADS) threads, log in $(DUC4)/synth/synth.log"
	$(GATESYN) tools/synth_duc4.tcl $(DUC4)/synth/work $(THREADS) '$(DUC4_LANE_LIBERTY)' 2>&1 | tee $(DUC4)/synth/synth.log
	$(call publish,$(DUC4)/synth/work/duc4.v,$(DUC4)/synth/duc4.v)
	touch $@

$(DUC4)/synth/duc4.v: $(DUC4)/synth/synth.done ;
