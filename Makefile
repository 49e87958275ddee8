# tpe hard macro: synthesis, layout through detailed placement, equivalence.
# Each stage waits on a content stamp (flow/stamp.py), not on file dates.

DESIGN  := tpe
THREADS ?= 4
PYTHON  ?= python3

# Part: 1066 is the 1066.7 MHz part of record, 1200 the 1200 MHz speed grade. Every tool that reads
# the constraints gets the part in its environment, and the grade builds in a folder of its own.
GRADE ?= 1066
export TPE_GRADE := $(GRADE)
ifeq ($(GRADE),1200)
LEVEL        := tpe_1200
DESIGN_JSON  := design_1200.json
PNR_SETTINGS := flow/settings_1200.tcl
FROZEN_PLAN  := flow/plan_release_1_2.json
else ifeq ($(GRADE),1066)
LEVEL        := tpe
DESIGN_JSON  := design.json
else
$(error GRADE is $(GRADE), neither 1066 nor 1200)
endif

BUILD_DIR := build/$(LEVEL)
# The level's sign-off configuration, whose bench runs our RTL checks take too
LEVEL_CONFIG := signoff/$(LEVEL).toml
LOG_DIR   := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# RTL in the order of design.json where it exists. Kit models stay out:
# synthesis takes the SRAM and the clock gate from Liberty.
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(filter rtl/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
CLK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print([clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"] if clock["port"] == "clk"][0])')
RTL_DEFINES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/tpe_common.sdc constraints/tpe_grade.sdc

.PHONY: all synth place equivalence ci-flow clean FORCE
all: ci-flow

include tools/tools.mk
include flow/synth.mk
include flow/pnr.mk
include flow/post.mk
include tests/checks.mk
include tests/cdc_status/cdc_status.mk
include tests/formal/formal.mk
include flow/release.mk
include flow/eco.mk
include flow/eco_masks.mk

# Layout stages, named by flow/pnr.mk where it sets them
GLOBAL_PLACE_DB ?= $(BUILD_DIR)/3_2_place_gp.odb
DETAIL_PLACE_DB ?= $(BUILD_DIR)/3_4_place_dp.odb

# The last netlist of the flow is the one proved against the RTL
PLACED_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NETLIST  ?= $(PLACED_NETLIST)
EQUIV_BUDGET_S ?= 3600
EQUIV_DIR      := $(shell readlink -m $(BUILD_DIR))/equivalence

synth: $(SYNTH_NETLIST)

# Constraints, macros and supplies are checked once global placement is done
PNR_SETTINGS ?= flow/settings.tcl
PLACE_CHECK  := $(BUILD_DIR)/reports/place_gp_check.rpt
CHECK_ENV    := CHECK_DB=$(GLOBAL_PLACE_DB) CHECK_REPORT=$(PLACE_CHECK).tmp \
	FUNC_SDC=$(FUNC_SDC) PNR_SETTINGS=$(PNR_SETTINGS)

$(STAMP_DIR)/place_check.stamp: FORCE | $(GLOBAL_PLACE_DB)
	@$(PYTHON) flow/stamp.py $@ --files $(GLOBAL_PLACE_DB) $(SDC_FILES) flow/check_placed.tcl \
		$(PNR_SETTINGS) --settings "TOOL=$(LAYOUT_TOOL_VERSION)"

$(PLACE_CHECK): $(STAMP_DIR)/place_check.stamp
	rm -f $@
	$(call run_layout,flow/check_placed.tcl,$(LOG_DIR)/place_gp_check.log,$(CHECK_ENV)) || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

place: $(PLACE_CHECK) $(DETAIL_PLACE_DB) place-pictures check-floorplan check-spares

# Equivalence passes only on exit 0 of the checker. tools.mk names the
# target after the checker too.
EQUIV_SETTINGS := "EQUIV_LIBS=$(EQUIV_LIBS)" "BUDGET=$(EQUIV_BUDGET_S)" "TOOL=$(EQUIV_TOOL_VERSION)"

$(STAMP_DIR)/equivalence.stamp: FORCE | $(EQUIV_NETLIST)
	@$(PYTHON) flow/stamp.py $@ --files $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) \
		flow/drop_ports.py --settings $(EQUIV_SETTINGS)

$(BUILD_DIR)/equivalence.passed: $(STAMP_DIR)/equivalence.stamp
	rm -f $@
	$(call run_equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR),$(SYNTH_HINTS))
	touch $@

equivalence: $(BUILD_DIR)/equivalence.passed

ci-flow: synth place equivalence

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Continuous integration: function sign-off, the drain SRAM access check,
# the flow through placement, equivalence, the early constraint checks of both
# parts, the floorplan checks and the reduced status sweep. Every step runs, and the
# summary line counts them.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR       := $(BUILD_DIR)/ci
CI_STEPS     := tools-check ci-lock ci-function ci-function-1200 ci-drain-access ci-flow-steps ci-early \
	ci-early-1200 ci-floorplan-cases ci-measure-cases ci-eco-cases ci-eco-masks-cases ci-model ci-ncol \
	ci-formal ci-formal-cases ci-cdc-status ci-cdc-status-cases

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-lock:
	command -v $(SIGNOFF) > /dev/null
	$(SIGNOFF) lock

ci-function:
	$(SIGNOFF) run signoff/tpe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/function

# The bench again at the 1200 MHz grade's clock, from its own design description
ci-function-1200:
	$(SIGNOFF) run signoff/tpe_1200.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/function_1200

ci-drain-access: drain-access

ci-flow-steps: ci-flow

ci-early: ci-flow
	$(SIGNOFF) run signoff/tpe.toml --early $(BUILD_DIR)/3_4_place_dp.def -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/early

# The 1200 MHz grade, placed in its own folder with its floorplan and spare checks, and its
# constraints held to the grade's limits on the placed DEF
ci-early-1200:
	$(MAKE) --no-print-directory GRADE=1200 place
	$(SIGNOFF) run signoff/tpe_1200.toml --early build/tpe_1200/3_4_place_dp.def -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/early_1200

ci-floorplan-cases: check-floorplan-cases

ci-measure-cases: measure-cases

ci-eco-cases: eco-cases

ci-eco-masks-cases: eco-masks-cases

ci-model:
	$(PYTHON) -m unittest discover -s model -t model

ci-ncol:
	bash tests/run_ncol.sh

ci-formal: formal

ci-formal-cases: formal-cases

# The reduced core reset sweep of the status crossing, and its bad input
ci-cdc-status: cdc-status-reduced

ci-cdc-status-cases: cdc-status-cases
