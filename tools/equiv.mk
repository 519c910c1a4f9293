# Equivalence of the last netlist against the RTL

NETLIST ?= $(BUILD)/final/duc.v
EQUIV_STAGES ?= $(BUILD)/synth/work/stages
EQUIV_BUDGET_S ?= 3600

.PHONY: equiv

# The netlist is taken as it lies and never built here, so a missing one fails.
equiv:
	@mkdir -p $(BUILD)/equiv
	@echo "equiv: eqcheck on $(THREADS) threads, log in $(BUILD)/equiv/equiv.log"
	EQCHECK='$(EQCHECK)' GATESYN='$(GATESYN)' THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) \
	  tools/equiv.sh $(NETLIST) $(EQUIV_STAGES) $(BUILD)/equiv 2>&1 | tee $(BUILD)/equiv/equiv.log

# Equivalence of the lane and of duc4
# duc4 takes the lane as a black box, compared at its pins, and the lane is
# proved on its own.
LANE_EQUIV_NETLIST ?= $(BUILD)/lane/final/lane.v
DUC4_EQUIV_NETLIST ?= $(BUILD)/duc4/final/duc4.v

.PHONY: equiv-lane equiv-duc4

equiv-lane:
	@mkdir -p $(BUILD)/equiv/lane
	@echo "equiv-lane: eqcheck on $(THREADS) threads, log in $(BUILD)/equiv/lane/equiv.log"
	EQCHECK='$(EQCHECK)' GATESYN='$(GATESYN)' THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_TOP=lane \
	  EQUIV_CLOCKS='clk_div4_free clk_lane_div4 clk_lane_div2 clk_fh' EQUIV_RESETS='rst_div4_sn rst_div2_sn rst_fh_sn' \
	  tools/equiv.sh $(LANE_EQUIV_NETLIST) $(BUILD)/lane/synth/work/stages $(BUILD)/equiv/lane 2>&1 | tee $(BUILD)/equiv/lane/equiv.log

equiv-duc4:
	@mkdir -p $(BUILD)/equiv/duc4
	@echo "equiv-duc4: eqcheck on $(THREADS) threads, log in $(BUILD)/equiv/duc4/equiv.log"
	EQCHECK='$(EQCHECK)' GATESYN='$(GATESYN)' THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_TOP=duc4 EQUIV_BOXES=lane \
	  tools/equiv.sh $(DUC4_EQUIV_NETLIST) $(BUILD)/duc4/synth/work/stages $(BUILD)/equiv/duc4 2>&1 | tee $(BUILD)/equiv/duc4/equiv.log
