# Scan shift simulation of the netlist
# check-scan writes the netlist of SCAN_DB, or takes SCAN_NETLIST when given,
# and shifts a pseudo-random pattern through all 16 chains in Verilator.

SCAN_DB ?= $(BUILD)/place/duc.odb
SCAN_NETLIST ?=
SCAN_REPORT ?= $(BUILD)/place/work/scan_chains.txt
SCAN_JOBS ?=
scan_source = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--layout $(SCAN_DB))

# Each run builds in the folder beside its log, named after the stage of its
# netlist (place, final), so that runs on two stages can go side by side.
scan_stage = $(notdir $(patsubst %/,%,$(dir $(or $(SCAN_NETLIST),$(SCAN_DB)))))
SCAN_LOG ?= $(CHECK_BUILD)/scan/$(scan_stage).log
SCAN_SELFTEST_LOG ?= $(CHECK_BUILD)/scan/selftest_$(scan_stage).log
scan_options = $(scan_source) --report $(SCAN_REPORT) $(if $(SCAN_JOBS),--jobs $(SCAN_JOBS))

.PHONY: check-scan check-scan-selftest

check-scan:
	@mkdir -p $(dir $(SCAN_LOG))
	checks/scan_shift.sh $(scan_options) --work $(basename $(SCAN_LOG)) | tee $(SCAN_LOG)

# Negative test: one chain's scan connections swapped in a copy must fail
check-scan-selftest:
	@mkdir -p $(dir $(SCAN_SELFTEST_LOG))
	checks/scan_shift.sh --selftest $(scan_options) --work $(basename $(SCAN_SELFTEST_LOG)) | tee $(SCAN_SELFTEST_LOG)
