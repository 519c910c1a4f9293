# Apurimac-DUC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BUILD := build
THREADS ?= 8

# Stage inputs
RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS := $(RTL) $(CONSTRAINTS) flow/libraries.tcl tools/synth.tcl
FLOORPLAN_INPUTS := flow/libraries.tcl flow/abstracts.sh flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(CONSTRAINTS)
PLACE_INPUTS := flow/libraries.tcl flow/common.tcl flow/place.tcl flow/scan.tcl flow/report.tcl $(CONSTRAINTS)
PICTURE_INPUTS := flow/picture.tcl
FLOORPLAN_PICTURE_INPUTS := flow/floorplan_picture.py

# Run-time macro abstracts, written outside the checkout
ABSTRACT_DIR := $(BUILD)/abstracts
export ABSTRACT_DIR
ABSTRACTS := $(ABSTRACT_DIR)/fakeregfile_128x64.lef

# Content stamps
# stamp(NAME,FILES) names a file that holds the sha256 of FILES and is rewritten
# only when one of them changes, so a stage reruns on content and not on dates.
# The new sum is written under the shell's process number, because CI runs
# several makes side by side and each of them stamps every stage.
stamp = $(shell mkdir -p $(BUILD)/stamps && sha256sum $(2) > $(BUILD)/stamps/$(1).new.$$$$ && \
  { cmp -s $(BUILD)/stamps/$(1).new.$$$$ $(BUILD)/stamps/$(1) && rm $(BUILD)/stamps/$(1).new.$$$$ || \
    mv $(BUILD)/stamps/$(1).new.$$$$ $(BUILD)/stamps/$(1); } && echo $(BUILD)/stamps/$(1))

# publish(FROM,TO) copies a result only when its content differs
publish = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: abstracts synth floorplan place picture routed-picture handoff test test4 lanes signoff signoff-duc signoff-lane \
  signoff-duc4 clean ci early ci-checks ci-flow ci-equiv ci-function ci-function-lane ci-function-duc4 ci-levels \
  ci-lane-then-duc4 ci-lane ci-lane-early ci-lane-gate ci-lane-equiv ci-duc4 ci-duc4-early ci-duc4-gate ci-duc4-equiv

synth: $(BUILD)/synth/duc.v
abstracts: $(ABSTRACTS)
floorplan: $(BUILD)/floorplan/duc.odb
place: $(BUILD)/place/duc.odb
picture: doc/layout.png
routed-picture: runs/layout-routed.png

# Pictures of the final layout
# Both pictures are generated and committed. doc/layout.png shows the
# floorplan (flow/floorplan_picture.py) and runs/layout-routed.png the routing
# (flow/picture.tcl).
$(BUILD)/final/duc_floorplan.png: $(call stamp,floorplan-picture,$(FLOORPLAN_PICTURE_INPUTS)) $(BUILD)/final/duc.def
	@echo "picture: KLayout, log in $(BUILD)/final/floorplan_picture.log"
	$(PYTHON_EXE) flow/floorplan_picture.py $(BUILD)/final/duc.def $@ 2>&1 | tee $(BUILD)/final/floorplan_picture.log

doc/layout.png: $(BUILD)/final/duc_floorplan.png
	cp $< $@

runs/layout-routed.png: $(BUILD)/final/duc.png
	cp $< $@

# The abstract is replaced only when its content changes, so that a newer
# checkout over a kept build does not send the layout back to the floorplan.
$(ABSTRACTS): flow/abstracts.sh
	flow/abstracts.sh $(ABSTRACT_DIR)/work
	$(call publish,$(ABSTRACT_DIR)/work/$(notdir $@),$@)

# Committed views
# The abstracts and the timing models of duc and duc4 are committed under
# handoff/, and sign-off proves them equal to the ones that make views and
# make duc4-views write from the final layouts. After a layout change, make
# handoff renews them.
COMMITTED_VIEWS := duc.lef $(foreach mode,func shift,$(foreach corner,ss tt ff,duc_$(mode)_$(corner).lib))
COMMITTED_DUC4_VIEWS := duc4.lef $(foreach mode,func shift,$(foreach corner,ss tt ff,duc4_$(mode)_$(corner).lib))

handoff: views duc4-views
	@mkdir -p handoff
	@for file in $(COMMITTED_VIEWS:%=$(BUILD)/handoff/%) $(COMMITTED_DUC4_VIEWS:%=$(DUC4_HANDOFF)/%); do \
	  name=$${file##*/}; \
	  if cmp -s $$file handoff/$$name; then echo "handoff: $$name unchanged"; \
	  else cp $$file handoff/$$name && echo "handoff: $$name renewed"; fi; \
	done

test:
	tests/run_bench.sh

test4:
	tests/run_bench.sh --duc4

lanes:
	tests/run_lanes.sh

# Four-state runs of both lane counts
# The last two take reset_fh without its first ramp words, and pass only when
# the testbench stops on an unknown East word.
.PHONY: test-fourstate
test-fourstate:
	tests/run_fourstate.sh
	tests/run_fourstate.sh --duc4
	tests/run_fourstate.sh --selftest
	tests/run_fourstate.sh --duc4 --selftest

# Continuous integration
# .ci/run calls make -j 20 ci, and three streams go side by side, each at a
# pinned thread count so that its layouts repeat: the lane's flow and then
# duc4's on CI_LEVEL_THREADS, duc's flow and its checks on THREADS (8 each, as
# in make signoff, so that CI rebuilds the signed-off layouts), and the
# function checks of all three levels on FUNCTION_JOBS cores each. The lane and duc4 make the longest chain, so they start first,
# and each level's checks start once the stage that they read is built. The
# routed netlist of each level is the one proved equal to its RTL.
CI_LEVEL_THREADS := 8
FUNCTION_JOBS ?= 4
CI_SCAN_JOBS ?= 4

ci: ci-levels early ci-function-duc4 ci-function ci-function-lane ci-checks ci-flow ci-equiv

# duc
early: $(BUILD)/place/duc.def
	signoff run signoff/duc.toml --early $(BUILD)/place/duc.def --out $(BUILD)/signoff/early

# The layout checks read the placed database, so they wait for placement.
ci-checks: $(BUILD)/floorplan/duc.odb $(BUILD)/place/duc.odb
	$(MAKE) --no-print-directory check-floorplan check-scan check-selftest SCAN_JOBS=$(CI_SCAN_JOBS)

ci-flow: $(BUILD)/eco/duc.odb
	$(MAKE) check-flow-gate FLOW_GATE_DB=$< GATE_SELFTEST=1

ci-equiv: $(BUILD)/route/duc.v
	checks/pending_gate.sh equivalence $(MAKE) equiv NETLIST=$(BUILD)/route/duc.v EQUIV_BUDGET_S=1200

# Function checks of the three levels
# The sign-off configurations name the run-time abstract, so it is written
# first. The benches simulate the lane as RTL, so no level waits for a layout.
# The lock check is left out, because every early run makes it.
FUNCTION_CHECKS := design,bench,coverage,mutants

ci-function: $(ABSTRACTS)
	signoff run signoff/duc.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/ci-duc

ci-function-lane: $(ABSTRACTS)
	signoff run signoff/lane.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/ci-lane

ci-function-duc4: $(ABSTRACTS)
	signoff run signoff/duc4.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/ci-duc4

# The lane and duc4
# The lane runs to its views, which duc4's flow reads, and duc4 through
# detailed routing and its ECO, whose clock balance and repair close the
# routed timing. Both run in makes of their own on CI_LEVEL_THREADS, started
# once the abstract is written, so that no two makes write it. duc4's stages
# stamp the lane's views among their inputs. A make started before the views
# exist leaves them out of its stamps, and the next make would then build
# duc4 again, so duc4 is built by a make started once they are written.
LEVEL_MAKE = $(MAKE) --no-print-directory THREADS=$(CI_LEVEL_THREADS)
LEVEL_GATE = $(MAKE) --no-print-directory check-flow-gate
CI_LANE_VIEWS := $(BUILD)/lane/handoff/lane.lef $(foreach mode,func shift,$(foreach corner,ss tt ff,$(BUILD)/lane/handoff/lane_$(mode)_$(corner).lib))

ci-levels: $(ABSTRACTS)
	$(LEVEL_MAKE) ci-lane ci-lane-then-duc4

ci-lane-then-duc4: $(CI_LANE_VIEWS)
	$(LEVEL_MAKE) ci-duc4

ci-lane: ci-lane-early ci-lane-gate ci-lane-equiv lane-views

ci-lane-early: $(BUILD)/lane/place/lane.def
	signoff run signoff/lane.toml --early $< --out $(BUILD)/signoff/early-lane

ci-lane-gate: $(BUILD)/lane/eco/lane.odb
	$(LEVEL_GATE) FLOW_GATE_DB=$< FLOW_GATE_SDC_DIR=constraints/lane ROUTE_LOG=$(BUILD)/lane/route/route.log \
	  GATE_LEVEL=lane GATE_SELFTEST=1

ci-lane-equiv: $(BUILD)/lane/route/lane.v
	checks/pending_gate.sh lane:equivalence $(MAKE) equiv-lane LANE_EQUIV_NETLIST=$< EQUIV_BUDGET_S=1200

ci-duc4: ci-duc4-early ci-duc4-gate ci-duc4-equiv

ci-duc4-early: $(BUILD)/duc4/place/duc4.def
	signoff run signoff/duc4.toml --early $< --out $(BUILD)/signoff/early-duc4

ci-duc4-gate: $(BUILD)/duc4/eco/duc4.odb
	$(LEVEL_GATE) FLOW_GATE_DB=$< FLOW_GATE_SDC_DIR=constraints/duc4 ROUTE_LOG=$(BUILD)/duc4/route/route.log \
	  GATE_LEVEL=duc4 GATE_EXTRA_LIBERTY=$(BUILD)/lane/handoff/lane_%.lib GATE_SELFTEST=1

ci-duc4-equiv: $(BUILD)/duc4/route/duc4.v
	checks/pending_gate.sh duc4:equivalence $(MAKE) equiv-duc4 DUC4_EQUIV_NETLIST=$< EQUIV_BUDGET_S=1200

# Sign-off from a clean checkout
# Every stage is rebuilt as its inputs require and the views are written, duc
# beside the lane and then duc4, each on THREADS. The sign-off command and the
# project's own checks then run on the final layout of each level in turn,
# one at a time because a run takes up to 36 GB: duc, the lane, then duc4,
# whose check of the levels reads the lane's run. SIGNOFF_FLAGS=--release
# applies the release bars, --record renews the figures.
SIGNOFF_FLAGS ?=

signoff: $(ABSTRACTS)
	$(MAKE) --no-print-directory -j 2 signoff-layouts
	$(MAKE) signoff-duc
	$(MAKE) signoff-lane
	$(MAKE) signoff-duc4

# duc4 is built by a make of its own once the lane's views exist, so that its
# stamps hold them (see ci-levels).
.PHONY: signoff-layouts signoff-layout-duc signoff-layout-lane-duc4
signoff-layouts: signoff-layout-duc signoff-layout-lane-duc4

signoff-layout-duc:
	$(MAKE) --no-print-directory $(BUILD)/final/duc.def $(BUILD)/final/duc.gds views

signoff-layout-lane-duc4:
	$(MAKE) --no-print-directory lane-views $(BUILD)/lane/final/lane.gds
	$(MAKE) --no-print-directory duc4-views $(BUILD)/duc4/final/duc4.gds

signoff-duc: $(BUILD)/final/duc.def $(BUILD)/final/duc.gds views equiv
	signoff run signoff/duc.toml $(SIGNOFF_FLAGS)
	$(MAKE) checks CHECK_DB=$(BUILD)/final/duc.odb CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/duc.odb \
	  CHECK_SPEF=$(BUILD)/final/duc_ss.spef
	$(MAKE) check-scan SCAN_NETLIST=$(BUILD)/final/duc.v
	$(MAKE) check-views

# Every check of the lane and of duc4 runs, and any failure fails the target.
signoff-lane: $(BUILD)/lane/final/lane.def $(BUILD)/lane/final/lane.gds lane-views
	signoff run signoff/lane.toml --out $(BUILD)/signoff/lane $(SIGNOFF_FLAGS)
	$(MAKE) equiv-lane

signoff-duc4: $(BUILD)/duc4/final/duc4.def $(BUILD)/duc4/final/duc4.gds duc4-views
	signoff run signoff/duc4.toml --out $(BUILD)/signoff/duc4 $(SIGNOFF_FLAGS)
	$(MAKE) -k equiv-duc4 checks-duc4 check-duc4-views check-duc4-views-flat report-lane-views-flat

clean:
	rm -rf $(BUILD)

include tools/tools.mk
include tools/backend.mk
include tools/equiv.mk
include tools/lane.mk
include tools/duc4.mk
include checks/checks.mk
include checks/scan.mk
include checks/duc4.mk
