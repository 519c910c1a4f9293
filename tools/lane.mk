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
