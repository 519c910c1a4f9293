# Scan shift simulation of the netlist
# check-scan writes the netlist of SCAN_DB, or takes SCAN_NETLIST when given,
# and shifts a pseudo-random pattern through all 16 chains in Verilator.

SCAN_DB ?= $(BUILD)/place/duc.odb
SCAN_NETLIST ?=
SCAN_REPORT ?= $(BUILD)/place/work/scan_chains.txt
scan_source = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--layout $(SCAN_DB))

.PHONY: check-scan check-scan-selftest

check-scan:
	checks/scan_shift.sh $(scan_source) --report $(SCAN_REPORT)

# Negative test: one chain's scan connections swapped in a copy must fail
check-scan-selftest:
	checks/scan_shift.sh --selftest $(scan_source) --report $(SCAN_REPORT)
