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
