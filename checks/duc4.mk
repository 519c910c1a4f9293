# Project checks of duc4 on the flat layout

DUC4_CHECKS := $(CHECK_BUILD)/duc4
LANE_BUILD := $(BUILD)/lane
DUC4_BUILD := $(BUILD)/duc4
DUC4_LANES := $(foreach lane,0 1 2 3,u_duc.gen_lane[$(lane)].u_lane)

# Flat view of both levels
# The lane's final netlist is linked as a module under each of the four
# instances, and each copy takes the lane's own extraction.
FLAT_TOP ?= duc4
FLAT_NETLISTS ?= $(LANE_BUILD)/final/lane.v $(DUC4_BUILD)/final/duc4.v
FLAT_SPEF_STEM ?= $(DUC4_BUILD)/final/duc4
FLAT_BLOCK_SPEF_STEM ?= $(LANE_BUILD)/final/lane
FLAT_BLOCKS ?= $(DUC4_LANES)
FLAT_SDC_DIR ?= constraints/duc4
FLAT_THREADS ?= 2

# Bit 2 of the fronthaul tag is reserved and ignored by the interface, so it
# drives nothing and is the only endpoint left unconstrained.
FLAT_UNCONSTRAINED_ALLOWED ?= fh_tag[2]

# ASAP7 has one RC set. The flow writes it under the SS and FF names, and TT
# reads the SS file.
flat_rc = $(if $(filter ff,$(1)),ff,ss)

# flat_env(MODE,CORNER) sets up one flat session
flat_env = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_TOP=$(FLAT_TOP) CHECK_SDC=$(FLAT_SDC_DIR)/$(1).sdc \
  CHECK_NETLISTS='$(FLAT_NETLISTS)' CHECK_SPEF=$(FLAT_SPEF_STEM)_$(call flat_rc,$(2)).spef \
  CHECK_BLOCK_SPEFS='$(foreach block,$(FLAT_BLOCKS),$(block) $(FLAT_BLOCK_SPEF_STEM)_$(call flat_rc,$(2)).spef)' \
  CHECK_UNCONSTRAINED_ALLOWED='$(FLAT_UNCONSTRAINED_ALLOWED)'

# flat_run(LOG,ENV,SCRIPT) runs one session with its log under build/checks/duc4
flat_run = mkdir -p $(DUC4_CHECKS) && set -o pipefail && \
  $(2) $(LAYOUT_TOOL) -no_init -threads $(FLAT_THREADS) -exit $(3) 2>&1 | tee $(DUC4_CHECKS)/$(1).log | grep -v '^read '

# verdicts(TAG,LOGS) passes only when every log ends in the tag's PASS
verdicts = checks/verdicts_duc4.sh $(1) $(2)

.PHONY: checks-duc4 check-duc4-selftest check-duc4-selftest-flat check-duc4-selftest-sim check-duc4-selftest-layout \
  check-duc4-selftest-scan check-duc4-flat-timing check-duc4-clocks check-duc4-divider \
  check-duc4-xprop check-duc4-utilization check-duc4-slvt check-duc4-scan check-duc4-floorplan \
  check-duc4-clock-spread check-duc4-crosstalk

checks-duc4: check-duc4-flat-timing check-duc4-clocks check-duc4-clock-spread check-duc4-crosstalk check-duc4-divider check-duc4-xprop \
  check-duc4-utilization check-duc4-slvt check-duc4-scan check-duc4-floorplan

# Flat timing
# Each mode and corner is timed in a session of its own, and a session that
# fails still leaves its log for the summary.
FLAT_CASES := func_ss func_tt func_ff shift_ss shift_tt shift_ff
FLAT_CASE_TARGETS := $(FLAT_CASES:%=duc4-flat-timing-%)
.PHONY: $(FLAT_CASE_TARGETS)

$(FLAT_CASE_TARGETS): duc4-flat-timing-%:
	@mkdir -p $(DUC4_CHECKS)
	@echo "check-duc4-flat-timing: $*, log in $(DUC4_CHECKS)/flat_timing_$*.log"
	@rm -f $(DUC4_CHECKS)/flat_timing_$*.log
	$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(LAYOUT_TOOL) -no_init -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl \
	  > $(DUC4_CHECKS)/flat_timing_$*.log 2>&1 || true
	@grep -E '^flat_timing: (PASS|FAIL|func|shift)' $(DUC4_CHECKS)/flat_timing_$*.log || tail -3 $(DUC4_CHECKS)/flat_timing_$*.log

check-duc4-flat-timing: $(FLAT_CASE_TARGETS)
	$(call verdicts,flat_timing,$(FLAT_CASES:%=$(DUC4_CHECKS)/flat_timing_%.log))

# Clock tree over lanes and top
# The lane's insertion is part of every core-derived sink's arrival, so the
# whole family is held to one window around DUC4_WINDOW_TARGET_PS. The
# window is held at SS only.
DUC4_WINDOW_TARGET_PS ?= 300.0
DUC4_CLOCK_CORNERS := ss tt ff

# The lane is closed against the clocks that the top delivers at its
# core-family ports, so every lane's ports are held to those budgets.
LANE_CONTEXT ?= constraints/lane/context.tcl
LANE_CLOCK_PORTS ?= clk_div4_free clk_div4 clk_lane_div4 clk_lane_div4 clk_lane_div2 clk_div2
LANE_SHARED_PINS ?= clk_div4 clk_lane_div4 u_duc.u_clock_reset.u_gate_div4.u_cell/GCLK

# duc4_clock_env(CORNER) sets up one clock report
duc4_clock_env = $(call flat_env,func,$(1)) CHECK_LANE_CONTEXT=$(LANE_CONTEXT) CHECK_LANE_CLOCK_PORTS='$(LANE_CLOCK_PORTS)' \
  CHECK_LANE_SHARED_PINS='$(LANE_SHARED_PINS)' \
  $(if $(filter ss,$(1)),CHECK_TARGET_PS=$(DUC4_WINDOW_TARGET_PS),CHECK_WINDOW=0)

# Both reports run at every corner, and the target fails if any does.
check-duc4-clocks:
	status=0; \
	$(foreach corner,$(DUC4_CLOCK_CORNERS), \
	  $(call flat_run,clock_report_$(corner),$(call duc4_clock_env,$(corner)),checks/clock_report.tcl) || status=1;) \
	$(foreach corner,$(DUC4_CLOCK_CORNERS), \
	  $(call flat_run,crossing_report_$(corner),$(call flat_env,func,$(corner)),checks/crossing_report.tcl) || status=1;) \
	exit $$status

# Clock spread by branch
# A diagnosis rather than a judged check: it splits each corner's clk_div4
# sinks by the lane branch or top gate that feeds them, and fails only when
# something cannot be measured.
check-duc4-clock-spread:
	status=0; \
	$(foreach corner,$(DUC4_CLOCK_CORNERS), \
	  $(call flat_run,clock_spread_$(corner),$(call duc4_clock_env,$(corner)),checks/clock_spread.tcl) || status=1;) \
	exit $$status

# Crosstalk estimate on the lane-boundary paths
# Each mode and corner times setup and hold through the lanes' pins without
# and with the timer's switching-neighbour term. Shift mode is timed as well,
# since the scan-in paths carry data only there. No limit of the
# specification binds the figures, so a session fails only when it cannot
# time both.
check-duc4-crosstalk:
	$(call flat_run,crosstalk_ss,$(call flat_env,func,ss),checks/crosstalk.tcl)
	$(call flat_run,crosstalk_ff,$(call flat_env,func,ff),checks/crosstalk.tcl)
	$(call flat_run,crosstalk_shift_ss,$(call flat_env,shift,ss),checks/crosstalk.tcl)
	$(call flat_run,crosstalk_shift_ff,$(call flat_env,shift,ff),checks/crosstalk.tcl)

# Simulations of the RTL
check-duc4-divider:
	checks/divider_phase.sh --top duc4

check-duc4-xprop:
	checks/xprop.sh --top duc4

# Utilization and static drop
# The lane's cells after the scan swap count once for each copy, so the
# lane's floorplan is measured first. The 3% drop budget is the
# specification's, and each level holds 1.5% of it.
LANE_FLOORPLAN_DB ?= $(LANE_BUILD)/floorplan/lane.odb
DUC4_FLOORPLAN_DB ?= $(DUC4_BUILD)/floorplan/duc4.odb
DUC4_UTILIZATION_PCT ?= 64.0 68.0
LANE_SIGNOFF_REPORT ?= $(BUILD)/signoff/lane/report.json
DUC4_SIGNOFF_REPORT ?= $(BUILD)/signoff/duc4/report.json

check-duc4-utilization:
	$(call flat_run,lane_area,CHECK_DB=$(LANE_FLOORPLAN_DB) CHECK_FIGURES=$(DUC4_CHECKS)/lane_area.txt,checks/flat_utilization.tcl)
	$(call flat_run,flat_utilization,CHECK_DB=$(DUC4_FLOORPLAN_DB) CHECK_BLOCK_FIGURES='lane $(DUC4_CHECKS)/lane_area.txt' \
	  CHECK_UTILIZATION_PCT='$(DUC4_UTILIZATION_PCT)',checks/flat_utilization.tcl)
	tclsh checks/ir_share_duc4.tcl lane $(LANE_SIGNOFF_REPORT) 1.5 duc4 $(DUC4_SIGNOFF_REPORT) 1.5 \
	  | tee $(DUC4_CHECKS)/ir_share.log

# SLVT share over the levels
# Both levels' final netlists are linked flat, so each lane copy counts its
# own cells, and the share is judged against the specification's 32%.
duc4_slvt_env = CHECK_NETLISTS='$(FLAT_NETLISTS)' CHECK_TOP=$(FLAT_TOP) CHECK_BLOCK_INSTANCES='$(FLAT_BLOCKS)'

check-duc4-slvt:
	$(call flat_run,slvt_share,$(duc4_slvt_env),checks/slvt_share.tcl)

# Scan shift through the lanes
# Either netlist may be given as a layout, whose netlist is then written.
DUC4_SCAN_NETLIST ?= $(DUC4_BUILD)/final/duc4.v
LANE_SCAN_NETLIST ?= $(LANE_BUILD)/final/lane.v
DUC4_SCAN_REPORT ?= $(DUC4_BUILD)/place/work/scan_chains.txt
LANE_SCAN_REPORT ?= $(LANE_BUILD)/place/work/scan_chains.txt
duc4_scan_source = --top duc4 $(if $(filter %.odb,$(DUC4_SCAN_NETLIST)),--layout,--netlist) $(DUC4_SCAN_NETLIST) \
  --report $(DUC4_SCAN_REPORT) \
  --block lane $(LANE_SCAN_NETLIST) $(LANE_SCAN_REPORT)

check-duc4-scan:
	@mkdir -p $(DUC4_CHECKS)
	checks/scan_shift.sh $(duc4_scan_source) --work $(DUC4_CHECKS)/scan_shift | tee $(DUC4_CHECKS)/scan_shift.log

# Floorplans of both levels
# The memories of both levels face channels of 15 um. duc4's stand at the
# east edge with their pins facing west across the east column. Hold repair
# puts chains of tens of buffers between duc4's scan ports and the lanes, so
# a chain step may pass up to 200 of them. duc4's registers take their
# clocks from the layout constraints, read with the lane's model.
LANE_FINAL_DB ?= $(LANE_BUILD)/final/lane.odb
DUC4_FINAL_DB ?= $(DUC4_BUILD)/final/duc4.odb
lane_floorplan_env = CHECK_DB=$(LANE_FINAL_DB) CHECK_LEVEL=lane CHECK_CHANNEL_UM=15.0
duc4_floorplan_env = CHECK_DB=$(DUC4_FINAL_DB) CHECK_LEVEL=duc4 CHECK_CHANNEL_UM=15.0 CHECK_BUFFER_LEVELS=200 \
  CHECK_SDC=constraints/duc4/flow.sdc CHECK_LANE_LIBERTY=$(DUC4_LANE_LIBERTY)

check-duc4-floorplan:
	$(call flat_run,floorplan_lane,$(lane_floorplan_env),checks/floorplan_check.tcl)
	$(call flat_run,floorplan_duc4,$(duc4_floorplan_env),checks/floorplan_check.tcl)

# Negative tests
# Each feeds one check a bad input and passes only on the failure it must cause.
DUC4_SELFTEST := $(DUC4_CHECKS)/selftest
duc4_expect_fail = checks/expect_fail.sh $(1) '$(2)' $(DUC4_SELFTEST)/$(1).log env $(3) \
  $(LAYOUT_TOOL) -no_init -threads $(FLAT_THREADS) -exit $(4)

# A constraint file that takes two cycles of clk_core from every setup check
$(DUC4_SELFTEST)/tight_func.sdc: $(FLAT_SDC_DIR)/func.sdc
	@mkdir -p $(DUC4_SELFTEST)
	{ echo "source $<"; echo "set_clock_uncertainty -setup 1500.0 [all_clocks]"; } > $@

# A lane context that no delivery meets
$(DUC4_SELFTEST)/tight_context.tcl: $(LANE_CONTEXT)
	@mkdir -p $(DUC4_SELFTEST)
	{ echo "source $<"; \
	  echo "array set lane_context {setup,clk_div2,clk_div4 0.0 hold,clk_div2,clk_div4 0.0 slew_max 0.0}"; } > $@

# The lane's netlist with every cell in its SLVT flavour
$(DUC4_SELFTEST)/lane_slvt.v: $(LANE_BUILD)/final/lane.v
	@mkdir -p $(DUC4_SELFTEST)
	sed -E 's/^(\s+[A-Za-z0-9_]+_ASAP7_75t_)(L|R) /\1SL /' $< > $@

check-duc4-selftest: check-duc4-selftest-flat check-duc4-selftest-sim check-duc4-selftest-layout check-duc4-selftest-scan

# Flat timing and clocks on the final layouts
check-duc4-selftest-flat: $(DUC4_SELFTEST)/tight_func.sdc $(DUC4_SELFTEST)/tight_context.tcl $(DUC4_SELFTEST)/no_crosstalk.tcl
	$(call duc4_expect_fail,flat_slack,setup WNS .* FAIL,$(call flat_env,func,ss) CHECK_SDC=$(DUC4_SELFTEST)/tight_func.sdc,checks/flat_timing.tcl)
	$(call duc4_expect_fail,flat_unconstrained,FAIL 1 unconstrained endpoints,$(call flat_env,func,ss) CHECK_UNCONSTRAINED_ALLOWED=,checks/flat_timing.tcl)
	$(call duc4_expect_fail,flat_missing_netlist,cannot read the netlist,$(call flat_env,func,ss) \
	  CHECK_NETLISTS='$(FLAT_NETLISTS) $(DUC4_SELFTEST)/missing.v',checks/flat_timing.tcl)
	$(call duc4_expect_fail,flat_missing_spef,loaded drivers lack parasitics,$(call flat_env,func,ss) \
	  CHECK_BLOCK_SPEFS='$(wordlist 3,$(words $(FLAT_BLOCKS) $(FLAT_BLOCKS)),$(foreach block,$(FLAT_BLOCKS),$(block) $(FLAT_BLOCK_SPEF_STEM)_ss.spef))',checks/flat_timing.tcl)
	$(call duc4_expect_fail,flat_clocks,domains over their limits,$(call flat_env,func,ss) CHECK_LIMIT_SCALE=0,checks/clock_report.tcl)
	$(call duc4_expect_fail,flat_window,outside the window,$(call flat_env,func,ss) CHECK_TARGET_PS=200,checks/clock_report.tcl)
	$(call duc4_expect_fail,flat_clocks_ff,clk_div4 .* FAIL skew over,$(call duc4_clock_env,ff) CHECK_LIMIT_SCALE=0.1,checks/clock_report.tcl)
	$(call duc4_expect_fail,lane_context_setup,FAIL setup,$(call duc4_clock_env,ss) \
	  CHECK_LANE_CONTEXT=$(DUC4_SELFTEST)/tight_context.tcl,checks/clock_report.tcl)
	$(call duc4_expect_fail,lane_context_hold,FAIL hold,$(call duc4_clock_env,ff) \
	  CHECK_LANE_CONTEXT=$(DUC4_SELFTEST)/tight_context.tcl,checks/clock_report.tcl)
	$(call duc4_expect_fail,lane_context_port,cannot measure the lane clock,$(call duc4_clock_env,ss) \
	  CHECK_LANE_CLOCK_PORTS='clk_div4_free clk_div4 clk_lane_div8 clk_lane_div4',checks/clock_report.tcl)
	$(call duc4_expect_fail,flat_crossings,directions over the limit,$(call flat_env,func,ss) CHECK_LIMIT_SCALE=0,checks/crossing_report.tcl)
	$(call duc4_expect_fail,clock_spread_port,no lane clock pin,$(call duc4_clock_env,ss) \
	  CHECK_LANE_CLOCK_PORTS='clk_div4_free clk_div4 clk_lane_div8 clk_lane_div4',checks/clock_spread.tcl)
	$(call duc4_expect_fail,crosstalk_unapplied,changed no slack,$(call flat_env,func,ss) \
	  CHECK_CROSSTALK_SETTINGS=$(DUC4_SELFTEST)/no_crosstalk.tcl,checks/crosstalk.tcl)

# Crosstalk settings that leave the timer as it is
$(DUC4_SELFTEST)/no_crosstalk.tcl:
	@mkdir -p $(DUC4_SELFTEST)
	echo "# Settings that change nothing" > $@

# Simulations of the RTL
check-duc4-selftest-sim:
	checks/divider_phase.sh --top duc4 --selftest
	checks/xprop.sh --top duc4 --selftest

# Layout, cell share, utilization and drop, on the final netlists, floorplans and layouts
check-duc4-selftest-layout: $(DUC4_SELFTEST)/lane_slvt.v
	$(call duc4_expect_fail,flat_slvt,FAIL SLVT share,$(duc4_slvt_env) \
	  CHECK_NETLISTS='$(DUC4_SELFTEST)/lane_slvt.v $(DUC4_BUILD)/final/duc4.v',checks/slvt_share.tcl)
	$(call duc4_expect_fail,lane_pin_side,FAIL pin fh_write on east,$(lane_floorplan_env) CHECK_BREAK=pin CHECK_BREAK_PIN=fh_write,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,lane_pin_layer,FAIL pin fh_write on M5,$(lane_floorplan_env) CHECK_BREAK=pin_layer CHECK_BREAK_PIN=fh_write,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,lane_clock_pin,FAIL clk_lane_div2 is .* from the middle of the east edge,$(lane_floorplan_env) CHECK_BREAK=clock_pin,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,lane_route_layer,is routed on M8,$(lane_floorplan_env) CHECK_BREAK=route,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,lane_port_buffer,FAIL the buffer of port fh_write stands,$(lane_floorplan_env) CHECK_BREAK=port_buffer CHECK_BREAK_PIN=fh_write,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_pin_side,FAIL pin fh_valid on east,$(duc4_floorplan_env) CHECK_BREAK=pin,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_keepout,FAIL row broken_row,$(duc4_floorplan_env) CHECK_BREAK=keepout,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_port_buffer,FAIL the buffer of port fh_valid stands,$(duc4_floorplan_env) CHECK_BREAK=port_buffer,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_lane_orient,lane 1 is placed MX,$(duc4_floorplan_env) CHECK_BREAK=lane_orient,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_lane_abut,lanes 0 and 1 stand at a pitch of,$(duc4_floorplan_env) CHECK_BREAK=lane_abut,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_gap_blockage,gap between lanes 1 and 2 has no placement blockage,$(duc4_floorplan_env) CHECK_BREAK=gap_blockage,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_clock_pin,FAIL clk_core is .* from the middle of the lane stack,$(duc4_floorplan_env) CHECK_BREAK=clock_pin,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,duc4_west_register,stands in the west column,$(duc4_floorplan_env) CHECK_BREAK=west_register,checks/floorplan_check.tcl)
	$(call duc4_expect_fail,utilization,FAIL starting utilization,CHECK_DB=$(DUC4_FLOORPLAN_DB) \
	  CHECK_BLOCK_FIGURES='lane $(DUC4_CHECKS)/lane_area.txt' CHECK_UTILIZATION_PCT='90 95',checks/flat_utilization.tcl)
	$(call duc4_expect_fail,lane_figures,cannot read the figures,CHECK_DB=$(DUC4_FLOORPLAN_DB) \
	  CHECK_BLOCK_FIGURES='lane $(DUC4_SELFTEST)/missing.txt',checks/flat_utilization.tcl)
	checks/expect_fail.sh ir_share 'drops [0-9.]*%, share 0.50%' $(DUC4_SELFTEST)/ir_share.log \
	  tclsh checks/ir_share_duc4.tcl lane $(LANE_SIGNOFF_REPORT) 0.5 duc4 $(DUC4_SIGNOFF_REPORT) 0.5

# Scan: chain 12, which holds only top flops, broken in a copy
check-duc4-selftest-scan:
	checks/scan_shift.sh --selftest --chain 12 $(duc4_scan_source) --work $(DUC4_SELFTEST)/scan_shift
