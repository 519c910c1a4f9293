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
# Each session times one mode at one corner: func and shift at SS for setup
# and at FF for hold. The func SS session also checks the placement, macros,
# supplies, routes and unconstrained endpoints. Router violations pass only
# when signoff/pending lists the routing check.
FLOW_GATE_DB ?= $(BUILD)/route/duc.odb
FLOW_GATE_SDC_DIR ?= constraints
ROUTE_LOG ?= $(BUILD)/route/route.log
GATE_LEVEL ?= duc
# Timing views of a hardened block, with % for the session (func_ff, say)
GATE_EXTRA_LIBERTY ?=
GATE_SESSIONS := func_ss func_ff shift_ss shift_ff
GATE_SESSION_TARGETS := $(GATE_SESSIONS:%=flow-gate-%)
gate_log = $(CHECK_BUILD)/flow_gate_$(GATE_LEVEL)_$(1).log

# gate_env(SESSION) sets up one session
gate_mode = $(word 1,$(subst _, ,$(1)))
gate_env = CHECK_DB=$(FLOW_GATE_DB) CHECK_LEVEL=$(GATE_LEVEL) CHECK_MODE=$(gate_mode) \
  CHECK_CORNER=$(word 2,$(subst _, ,$(1))) CHECK_SDC=$(FLOW_GATE_SDC_DIR)/$(gate_mode).sdc \
  CHECK_STRUCTURE=$(if $(filter func_ss,$(1)),1,0) CHECK_EXTRA_LIBERTY='$(subst %,$(1),$(GATE_EXTRA_LIBERTY))' \
  GATE_EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)'

.PHONY: $(GATE_SESSION_TARGETS)

# A session that fails still leaves its log for the verdicts.
$(GATE_SESSION_TARGETS): flow-gate-%:
	@mkdir -p $(CHECK_BUILD)
	@echo "check-flow-gate: $(GATE_LEVEL) $*, log in $(call gate_log,$*)"
	@$(call gate_env,$*) $(LAYOUT_TOOL) -no_init -threads 1 -exit checks/flow_gate.tcl \
	  > $(call gate_log,$*) 2>&1 || true

# Every session must end in PASS
check-flow-gate: $(GATE_SESSION_TARGETS) $(if $(GATE_SELFTEST),check-flow-gate-selftest)
	@failed=0; for session in $(GATE_SESSIONS); do \
	  log=$(call gate_log,$$session); \
	  grep -E '^flow_gate: ((func|shift) |FAIL|.* is listed in )' $$log; \
	  if [ "$$(grep -E '^flow_gate: (PASS|FAIL)' $$log | tail -1)" != "flow_gate: PASS" ]; then \
	    echo "flow_gate: FAIL $(GATE_LEVEL) $$session, log in $$log"; tail -3 $$log | sed 's/^/    /'; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "flow_gate: PASS $(GATE_LEVEL), $(words $(GATE_SESSIONS)) sessions"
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
	$(call expect_fail,port_buffer,FAIL the buffer of port fh_valid stands,CHECK_DB=$(CHECK_DB) CHECK_BREAK=port_buffer,$(CHECK_DB),checks/floorplan_check.tcl)
	$(call expect_fail,flow_gate,have no route,CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/func.sdc CHECK_STRUCTURE=1,$(CHECK_DB),checks/flow_gate.tcl)
	$(call expect_fail,missing_spef,no SPEF given,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC),$(CHECK_DB),checks/clock_report.tcl)

# The gate's hold at FF in both modes
# Each mode's constraints take 100 ps more hold uncertainty, and an empty
# pending list lets no slack through, so the routed layout must fail. The
# level's gate runs these beside its sessions when GATE_SELFTEST is set.
GATE_SELFTEST_TARGETS := flow-gate-selftest-func flow-gate-selftest-shift
gate_hold_sdc = $(SELFTEST)/flow_gate_$(GATE_LEVEL)_hold_$(1).sdc

.PHONY: check-flow-gate-selftest $(GATE_SELFTEST_TARGETS)

$(call gate_hold_sdc,%): $(FLOW_GATE_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	{ echo "# Hold test of the flow gate, written by make"; echo "source $<"; \
	  echo "set_clock_uncertainty -hold 108.0 [all_clocks]"; } > $@

$(GATE_SELFTEST_TARGETS): flow-gate-selftest-%: $(call gate_hold_sdc,%)
	$(call expect_fail,flow_gate_$(GATE_LEVEL)_hold_$*,FAIL .* hold -[0-9.]* ps at $* FF,$(call gate_env,$*_ff) \
	  CHECK_SDC=$< CHECK_PENDING=/dev/null,$(FLOW_GATE_DB),checks/flow_gate.tcl)

check-flow-gate-selftest: $(GATE_SELFTEST_TARGETS)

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

# duc4's views read back
# As for duc, and at TT too, and every clock pin of a model must carry its
# clock-tree arcs. The block side times duc4's routed layout through the
# lane's model of the same mode and corner, as sign-off does. The flat side
# times both levels from the hand-off netlists and SPEF, so that the lane's
# model is judged as well. The tolerance is duc's, because duc4 keeps duc's
# clocks and port budgets.
DUC4_READBACK_DIR ?= $(DUC4_HANDOFF)
DUC4_READBACK_BUILD := $(CHECK_BUILD)/views-duc4
DUC4_READBACK_FLAT_BUILD := $(CHECK_BUILD)/views-duc4-flat
DUC4_READBACK_CASES := func_ss func_tt func_ff shift_ss shift_tt shift_ff
DUC4_READBACK_CORNERS := ss tt ff
DUC4_READBACK_THREADS ?= 2
DUC4_READBACK_LANES := $(foreach lane,0 1 2 3,u_duc.gen_lane[$(lane)].u_lane)

# duc4_readback_session(SIDE,CASE,FOLDER,SETTINGS) is the command of one
# session, and duc4_readback runs it with its log in FOLDER
duc4_readback_session = READBACK_MODE=$(word 1,$(subst _, ,$(2))) READBACK_CORNER=$(word 2,$(subst _, ,$(2))) \
  READBACK_DIR=$(DUC4_READBACK_DIR) READBACK_CLOCKS=$(3)/block_$(2).clocks READBACK_DESIGN=duc4 \
  READBACK_SDC_DIR=constraints/duc4 READBACK_CLOCK_ARCS=1 READBACK_SIDE=$(1) READBACK_OUT=$(3)/$(1)_$(2).txt $(4) \
  $(LAYOUT_TOOL) -no_init -threads $(DUC4_READBACK_THREADS) -exit checks/views_readback.tcl
duc4_readback = $(call duc4_readback_session,$(1),$(2),$(3),$(4)) > $(3)/$(1)_$(2).log 2>&1 \
  || { rm -f $(3)/$(1)_$(2).txt; tail -5 $(3)/$(1)_$(2).log; exit 1; }

duc4_flat_settings = CHECK_TOP=duc4 CHECK_TOP_REFERENCE=1 CHECK_NETLISTS='$(DUC4_READBACK_DIR)/lane.v $(DUC4_READBACK_DIR)/duc4.v' \
  CHECK_SPEF=$(DUC4_READBACK_DIR)/duc4_$(1).spef \
  CHECK_BLOCK_SPEFS='$(foreach lane,$(DUC4_READBACK_LANES),$(lane) $(DUC4_READBACK_DIR)/lane_$(1).spef)'

.PHONY: check-duc4-views check-duc4-views-timing check-duc4-views-flat check-duc4-views-abstract check-duc4-views-selftest

.SECONDARY: $(foreach folder,$(DUC4_READBACK_BUILD) $(DUC4_READBACK_FLAT_BUILD),$(DUC4_READBACK_CASES:%=$(folder)/block_%.txt))

$(DUC4_READBACK_BUILD)/block_%.txt: $(DUC4_HANDOFF)/views.done checks/views_readback.tcl
	@mkdir -p $(@D)
	@echo "check-duc4-views: block $*, log in $(@D)/block_$*.log"
	$(call duc4_readback,block,$*,$(@D),READBACK_BLOCK_LIBERTY=$(LANE_VIEWS)/lane_$*.lib CHECK_DB=$(DUC4)/final/duc4.odb \
	  READBACK_TIMER_SETTINGS=$(CHECK_TIMER_SETTINGS))

$(DUC4_READBACK_FLAT_BUILD)/block_%.txt: $(DUC4_HANDOFF)/views.done checks/views_readback.tcl checks/flat_common.tcl
	@mkdir -p $(@D)
	@echo "check-duc4-views-flat: block $*, log in $(@D)/block_$*.log"
	$(call duc4_readback,block,$*,$(@D),$(call duc4_flat_settings,$(word 2,$(subst _, ,$*))))

$(DUC4_READBACK_BUILD)/model_%.txt: $(DUC4_READBACK_BUILD)/block_%.txt
	@echo "check-duc4-views: model $*, log in $(@D)/model_$*.log"
	$(call duc4_readback,model,$*,$(@D))

$(DUC4_READBACK_FLAT_BUILD)/model_%.txt: $(DUC4_READBACK_FLAT_BUILD)/block_%.txt
	@echo "check-duc4-views-flat: model $*, log in $(@D)/model_$*.log"
	$(call duc4_readback,model,$*,$(@D))

check-duc4-views: check-duc4-views-timing check-duc4-views-abstract

check-duc4-views-timing: $(DUC4_READBACK_CASES:%=$(DUC4_READBACK_BUILD)/model_%.txt)
	tclsh checks/views_compare.tcl $(DUC4_READBACK_BUILD) $(READBACK_TOLERANCE_PS) '$(DUC4_READBACK_CORNERS)' \
	  | tee $(DUC4_READBACK_BUILD)/compare.log

check-duc4-views-flat: $(DUC4_READBACK_CASES:%=$(DUC4_READBACK_FLAT_BUILD)/model_%.txt)
	tclsh checks/views_compare.tcl $(DUC4_READBACK_FLAT_BUILD) $(READBACK_TOLERANCE_PS) '$(DUC4_READBACK_CORNERS)' \
	  | tee $(DUC4_READBACK_FLAT_BUILD)/compare.log

# The lane's models read back against the flat layout
# Every signal pin of each lane copy, its worst setup and hold slack through
# the lane's model of the same mode and corner against both levels timed flat,
# with the flat checks' timer settings on both sides. The report records the
# lane's error at its source, and fails only when it cannot be made.
LANE_READBACK_BUILD := $(CHECK_BUILD)/views-lane-flat
lane_readback_settings = READBACK_MODE=$(word 1,$(subst _, ,$(1))) READBACK_CORNER=$(word 2,$(subst _, ,$(1))) \
  READBACK_SDC=constraints/duc4/$(word 1,$(subst _, ,$(1))).sdc READBACK_LANES='$(DUC4_READBACK_LANES)' \
  READBACK_BLOCK_LIBERTY=$(LANE_VIEWS)/lane_$(1).lib CHECK_DB=$(DUC4)/final/duc4.odb \
  $(call duc4_flat_settings,$(call flat_rc,$(word 2,$(subst _, ,$(1)))))
lane_readback = mkdir -p $(LANE_READBACK_BUILD) && $(lane_readback_settings) READBACK_SIDE=$(2) \
  READBACK_OUT=$(LANE_READBACK_BUILD)/$(2)_$(1).txt $(LAYOUT_TOOL) -no_init -threads $(DUC4_READBACK_THREADS) \
  -exit checks/lane_readback.tcl > $(LANE_READBACK_BUILD)/$(2)_$(1).log 2>&1 \
  || { rm -f $(LANE_READBACK_BUILD)/$(2)_$(1).txt; tail -5 $(LANE_READBACK_BUILD)/$(2)_$(1).log; exit 1; }

.PHONY: report-lane-views-flat

$(LANE_READBACK_BUILD)/model_%.txt $(LANE_READBACK_BUILD)/flat_%.txt: $(DUC4_HANDOFF)/views.done \
  checks/lane_readback.tcl checks/flat_common.tcl
	@echo "report-lane-views-flat: $*, logs in $(LANE_READBACK_BUILD)"
	$(call lane_readback,$*,model)
	$(call lane_readback,$*,flat)

report-lane-views-flat: $(DUC4_READBACK_CASES:%=$(LANE_READBACK_BUILD)/model_%.txt)
	tclsh checks/lane_readback_compare.tcl $(LANE_READBACK_BUILD) $(READBACK_TOLERANCE_PS) '$(DUC4_READBACK_CASES)' \
	  > $(LANE_READBACK_BUILD)/compare.log; status=$$?; cat $(LANE_READBACK_BUILD)/compare.log; test $$status -le 1

# Abstract against the layout
check-duc4-views-abstract: $(DUC4_HANDOFF)/views.done
	@mkdir -p $(DUC4_READBACK_BUILD)
	$(call run_check,views-duc4/abstract,CHECK_DB=$(DUC4)/final/duc4.odb READBACK_LEF=$(DUC4_READBACK_DIR)/duc4.lef,$(DUC4)/final/duc4.odb,checks/abstract_readback.tcl)

# Negative tests
# The FF model read back in place of the SS one, an SS model without
# clk_jesd's late clock-tree arc, three broken copies of the abstract (a
# shrunk outline, clk_core's pin on M3 and no M5 blockage), and two copies of
# the lane's read-back: one pin 50 ps better through the model, judged at a
# tolerance that the real figures meet, and a line cut short.
DUC4_READBACK_BAD := $(DUC4_READBACK_BUILD)/bad
duc4_bad_arcs = READBACK_DIR=$(DUC4_READBACK_BAD)/arcs READBACK_CLOCKS=$(DUC4_READBACK_BUILD)/block_func_ss.clocks
duc4_bad_abstract = $(call expect_fail,$(1),$(2),CHECK_DB=$(DUC4)/final/duc4.odb READBACK_LEF=$(DUC4_READBACK_BAD)/$(1).lef,$(DUC4)/final/duc4.odb,checks/abstract_readback.tcl)

check-duc4-views-selftest: check-duc4-views report-lane-views-flat
	rm -rf $(DUC4_READBACK_BAD) && mkdir -p $(DUC4_READBACK_BAD)/handoff
	for file in $(DUC4_READBACK_DIR)/duc4.lef $(DUC4_READBACK_DIR)/duc4_*.sdc $(DUC4_READBACK_DIR)/duc4_*.lib; do \
	  ln -s $(abspath $(DUC4_READBACK_DIR))/$${file##*/} $(DUC4_READBACK_BAD)/handoff/; done
	ln -sf $(abspath $(DUC4_READBACK_DIR))/duc4_func_ff.lib $(DUC4_READBACK_BAD)/handoff/duc4_func_ss.lib
	cp $(DUC4_READBACK_BUILD)/block_*.txt $(DUC4_READBACK_BUILD)/block_*.clocks $(DUC4_READBACK_BUILD)/model_*.txt $(DUC4_READBACK_BAD)/
	$(call duc4_readback,model,func_ss,$(DUC4_READBACK_BAD),READBACK_DIR=$(DUC4_READBACK_BAD)/handoff)
	checks/expect_fail.sh views_duc4 'views_compare: FAIL' $(SELFTEST)/views_duc4.log \
	  tclsh checks/views_compare.tcl $(DUC4_READBACK_BAD) $(READBACK_TOLERANCE_PS) '$(DUC4_READBACK_CORNERS)'
	mkdir -p $(DUC4_READBACK_BAD)/arcs
	for file in $(DUC4_READBACK_DIR)/duc4.lef $(DUC4_READBACK_DIR)/duc4_func.sdc; do \
	  ln -s $(abspath $(DUC4_READBACK_DIR))/$${file##*/} $(DUC4_READBACK_BAD)/arcs/; done
	sed '/^    pin("clk_jesd") {$$/,/^    }$$/s/max_clock_tree_path/combinational/' $(DUC4_READBACK_DIR)/duc4_func_ss.lib \
	  > $(DUC4_READBACK_BAD)/arcs/duc4_func_ss.lib
	checks/expect_fail.sh clock_arcs_duc4 'clk_jesd has no max_clock_tree_path arc' $(SELFTEST)/clock_arcs_duc4.log \
	  env $(call duc4_readback_session,model,func_ss,$(DUC4_READBACK_BAD)/arcs,$(duc4_bad_arcs))
	sed 's/^  SIZE .*/  SIZE 100 BY 100 ;/' $(DUC4_READBACK_DIR)/duc4.lef > $(DUC4_READBACK_BAD)/abstract_outline.lef
	sed '/^  PIN clk_core$$/,/^  END clk_core$$/s/LAYER M[0-9] ;/LAYER M3 ;/' $(DUC4_READBACK_DIR)/duc4.lef \
	  > $(DUC4_READBACK_BAD)/abstract_pin_layer.lef
	sed '/^  OBS$$/,/^  END$$/{/LAYER M5 ;/,+1d}' $(DUC4_READBACK_DIR)/duc4.lef > $(DUC4_READBACK_BAD)/abstract_blockage.lef
	$(call duc4_bad_abstract,abstract_outline,FAIL outline)
	$(call duc4_bad_abstract,abstract_pin_layer,FAIL pin clk_core is M3)
	$(call duc4_bad_abstract,abstract_blockage,M5 holds .* but is not blocked)
	rm -rf $(DUC4_READBACK_BAD)/lane && mkdir -p $(DUC4_READBACK_BAD)/lane
	cp $(LANE_READBACK_BUILD)/flat_func_ss.txt $(DUC4_READBACK_BAD)/lane/
	awk 'NR == 1 && $$4 != "-" { $$4 += 50 } { print }' $(LANE_READBACK_BUILD)/model_func_ss.txt \
	  > $(DUC4_READBACK_BAD)/lane/model_func_ss.txt
	checks/expect_fail.sh lane_readback_better 'FAIL 1 pin figures' $(SELFTEST)/lane_readback_better.log \
	  tclsh checks/lane_readback_compare.tcl $(DUC4_READBACK_BAD)/lane 30 70 func_ss
	sed '1s/ [^ ]*$$//' $(LANE_READBACK_BUILD)/model_func_ss.txt > $(DUC4_READBACK_BAD)/lane/model_func_ss.txt
	checks/expect_fail.sh lane_readback_unparsed 'unparsed line' $(SELFTEST)/lane_readback_unparsed.log \
	  tclsh checks/lane_readback_compare.tcl $(DUC4_READBACK_BAD)/lane 30 70 func_ss
