# Project checks beside sign-off

CHECK_BUILD := $(BUILD)/checks
CHECK_DB ?= $(BUILD)/place/duc.odb
CHECK_FLOORPLAN_DB ?= $(BUILD)/floorplan/duc.odb
CHECK_SPEF ?=
CHECK_SDC ?= constraints/func.sdc

# An .odb goes to the layout tool, a DEF to OpenROAD
check_tool = $(if $(filter %.odb,$(1)),$(LAYOUT_TOOL),$(OPENROAD))

# Without a SPEF the timing checks estimate the wires from placement
check_timing_env = CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) \
  CHECK_PARASITICS=$(if $(CHECK_SPEF),,placement)

# run_check(NAME,ENV,DB,SCRIPT) runs one layout check with its log in build/checks
run_check = mkdir -p $(CHECK_BUILD) && set -o pipefail && \
  $(2) $(call check_tool,$(3)) -no_init -exit $(4) 2>&1 | tee $(CHECK_BUILD)/$(1).log | grep -v '^read '

.PHONY: check-views check-views-selftest check-flow-gate checks check-divider check-xprop check-clocks check-crossings check-slvt check-floorplan check-selftest

checks: check-divider check-xprop check-clocks check-crossings check-slvt check-floorplan

check-divider:
	checks/divider_phase.sh

check-xprop:
	checks/xprop.sh

check-clocks:
	$(call run_check,clock_report,$(check_timing_env),$(CHECK_DB),checks/clock_report.tcl)

check-crossings:
	$(call run_check,crossing_report,$(check_timing_env),$(CHECK_DB),checks/crossing_report.tcl)

check-slvt:
	$(call run_check,slvt_floorplan,CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_STAGE=floorplan,$(CHECK_FLOORPLAN_DB),checks/slvt_share.tcl)
	$(call run_check,slvt_share,CHECK_DB=$(CHECK_DB) CHECK_STAGE=layout,$(CHECK_DB),checks/slvt_share.tcl)

check-floorplan:
	$(call run_check,floorplan_check,CHECK_DB=$(CHECK_DB),$(CHECK_DB),checks/floorplan_check.tcl)

# Routed layout gate of CI
# Router violations pass only when signoff/pending lists the routing check.
FLOW_GATE_DB ?= $(BUILD)/route/duc.odb
FLOW_GATE_SDC ?= constraints/func.sdc
ROUTE_LOG ?= $(BUILD)/route/route.log
GATE_LEVEL ?= duc
GATE_EXTRA_LIBERTY ?=

check-flow-gate:
	$(call run_check,flow_gate_$(GATE_LEVEL),CHECK_DB=$(FLOW_GATE_DB) CHECK_SDC=$(FLOW_GATE_SDC) CHECK_LEVEL=$(GATE_LEVEL) \
	  CHECK_EXTRA_LIBERTY='$(GATE_EXTRA_LIBERTY)' GATE_EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)',$(FLOW_GATE_DB),checks/flow_gate.tcl)
	checks/pending_gate.sh $(GATE_LEVEL):routing checks/router_violations.sh $(ROUTE_LOG)

# Negative tests
# Each feeds its check a bad input and passes only on the failure it must cause.
SELFTEST := $(CHECK_BUILD)/selftest
expect_fail = checks/expect_fail.sh $(1) '$(2)' $(SELFTEST)/$(1).log env $(3) $(call check_tool,$(4)) -no_init -exit $(5)

check-selftest:
	checks/divider_phase.sh --selftest
	checks/xprop.sh --selftest
	$(call expect_fail,clocks,clock_report: FAIL,$(check_timing_env) CHECK_LIMIT_SCALE=0,$(CHECK_DB),checks/clock_report.tcl)
	$(call expect_fail,clock_window,outside the window,$(check_timing_env) CHECK_TARGET_PS=200,$(CHECK_DB),checks/clock_report.tcl)
	$(call expect_fail,crossings,crossing_report: FAIL,$(check_timing_env) CHECK_LIMIT_SCALE=0,$(CHECK_DB),checks/crossing_report.tcl)
	$(call expect_fail,slvt,FAIL SLVT share,CHECK_DB=$(CHECK_DB) CHECK_SLVT_LIMIT_PCT=0,$(CHECK_DB),checks/slvt_share.tcl)
	$(call expect_fail,utilization,FAIL starting utilization,CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_STAGE=floorplan CHECK_UTILIZATION_PCT="90 95",$(CHECK_FLOORPLAN_DB),checks/slvt_share.tcl)
	$(call expect_fail,pin_side,FAIL pin fh_valid on east,CHECK_DB=$(CHECK_DB) CHECK_BREAK=pin,$(CHECK_DB),checks/floorplan_check.tcl)
	$(call expect_fail,clock_pin,FAIL clk_core is,CHECK_DB=$(CHECK_DB) CHECK_BREAK=clock_pin,$(CHECK_DB),checks/floorplan_check.tcl)
	$(call expect_fail,orientation,is placed R180,CHECK_DB=$(CHECK_DB) CHECK_BREAK=orient,$(CHECK_DB),checks/floorplan_check.tcl)
	$(call expect_fail,keepout,FAIL row broken_row,CHECK_DB=$(CHECK_DB) CHECK_BREAK=keepout,$(CHECK_DB),checks/floorplan_check.tcl)
	$(call expect_fail,route_layer,is routed on M8,CHECK_DB=$(CHECK_DB) CHECK_BREAK=route,$(CHECK_DB),checks/floorplan_check.tcl)
	$(call expect_fail,flow_gate,have no route,CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/func.sdc,$(CHECK_DB),checks/flow_gate.tcl)
	$(call expect_fail,missing_spef,no SPEF given,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC),$(CHECK_DB),checks/clock_report.tcl)

# Hand-off views read back
# Each timing model is timed as a black box under the block's port budgets
# and compared with the flat block, at SS and FF in both modes. The model's
# budgets count from the block's own clock arrivals, so the block side runs
# first.
READBACK_DIR ?= $(BUILD)/handoff
READBACK_BUILD := $(CHECK_BUILD)/views
# A model may read 3 ps better than the block and 70 ps worse. Its clk_core
# inputs take the core family's largest setup uncertainty (88.9 ps, against
# 22.3 ps for a clk_core capture), so they can read 66.6 ps worse by design.
READBACK_TOLERANCE_PS ?= 3 70
READBACK_CASES := func_ss func_ff shift_ss shift_ff
readback_env = READBACK_MODE=$(word 1,$(subst _, ,$(1))) READBACK_CORNER=$(word 2,$(subst _, ,$(1))) \
  READBACK_DIR=$(READBACK_DIR) READBACK_CLOCKS=$(READBACK_BUILD)/block_$(1).clocks

.SECONDARY: $(READBACK_CASES:%=$(READBACK_BUILD)/block_%.txt)

$(READBACK_BUILD)/block_%.txt: $(BUILD)/handoff/views.done checks/views_readback.tcl
	@mkdir -p $(READBACK_BUILD)
	@echo "check-views: block $*, log in $(READBACK_BUILD)/block_$*.log"
	$(call readback_env,$*) READBACK_SIDE=block READBACK_OUT=$@ CHECK_DB=$(BUILD)/final/duc.odb \
	  $(LAYOUT_TOOL) -no_init -threads 1 -exit checks/views_readback.tcl > $(READBACK_BUILD)/block_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(READBACK_BUILD)/block_$*.log; exit 1; }

$(READBACK_BUILD)/model_%.txt: $(READBACK_BUILD)/block_%.txt
	@echo "check-views: model $*, log in $(READBACK_BUILD)/model_$*.log"
	$(call readback_env,$*) READBACK_SIDE=model READBACK_OUT=$@ \
	  $(LAYOUT_TOOL) -no_init -threads 1 -exit checks/views_readback.tcl > $(READBACK_BUILD)/model_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(READBACK_BUILD)/model_$*.log; exit 1; }

check-views: $(READBACK_CASES:%=$(READBACK_BUILD)/model_%.txt)
	tclsh checks/views_compare.tcl $(READBACK_BUILD) $(READBACK_TOLERANCE_PS) | tee $(READBACK_BUILD)/compare.log

# Read back the FF model in place of the SS one, which must fail
READBACK_BAD := $(READBACK_BUILD)/bad

check-views-selftest: check-views
	rm -rf $(READBACK_BAD) && mkdir -p $(READBACK_BAD)/handoff
	for file in $(READBACK_DIR)/duc.lef $(READBACK_DIR)/duc_*.sdc $(READBACK_DIR)/duc_*.lib; do \
	  ln -s $(abspath $(READBACK_DIR))/$${file##*/} $(READBACK_BAD)/handoff/; done
	ln -sf $(abspath $(READBACK_DIR))/duc_func_ff.lib $(READBACK_BAD)/handoff/duc_func_ss.lib
	cp $(READBACK_BUILD)/block_*.txt $(READBACK_BUILD)/block_*.clocks $(READBACK_BUILD)/model_*.txt $(READBACK_BAD)/
	READBACK_MODE=func READBACK_CORNER=ss READBACK_DIR=$(READBACK_BAD)/handoff READBACK_CLOCKS=$(READBACK_BAD)/block_func_ss.clocks \
	  READBACK_SIDE=model READBACK_OUT=$(READBACK_BAD)/model_func_ss.txt \
	  $(LAYOUT_TOOL) -no_init -threads 1 -exit checks/views_readback.tcl > $(READBACK_BAD)/model_func_ss.log 2>&1
	checks/expect_fail.sh views 'views_compare: FAIL' $(SELFTEST)/views.log tclsh checks/views_compare.tcl $(READBACK_BAD) $(READBACK_TOLERANCE_PS)
