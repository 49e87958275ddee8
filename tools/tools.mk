# Command lines of the team's tools. The Makefile and flow/*.mk reach the
# tools only through the variables and macros below.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Versions go into the stamps, so a new tool redoes its stages
SYNTH_TOOL_VERSION  := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_TOOL_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
EQUIV_TOOL_VERSION  := $(shell $(EQCHECK) --version 2>/dev/null)

SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl
EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck_job.yaml

# Synthesis into $(1). Needs DESIGN, SYNTH_LIBS, DONT_USE_CELLS,
# CLOCK_GATE_CELL, FUNC_SDC and RTL_FILES.
define run_synthesis
mkdir -p $(1) $(LOG_DIR)
SYNTH_DIR=$(1) THREADS=$(THREADS) DESIGN=$(DESIGN) SYNTH_LIBS="$(SYNTH_LIBS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	FUNC_SDC=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log
grep -q '^Note: \[FLOW-040\]' $(LOG_DIR)/1_synth.log
endef

# Layout: $(1) script, $(2) log, $(3) more environment words. The stage
# scripts read BUILD_DIR, NETLIST and THREADS from the environment.
define run_layout
mkdir -p $(LOG_DIR)
$(3) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	-exit -log $(2) $(1) > /dev/null
endef

# Equivalence of the RTL and a netlist. $(1) netlist, $(2) working folder
# (its real path: the checker refuses links), $(3) hints folder.
# The scan outputs come off both sides, as stitching rewires them. Where
# the reference holds x, z, undriven nets or full_case, an x of the RTL may
# take any value (golden_x: dont_care): the lines that cause it are printed,
# and the verdict names the setting.
define run_equivalence
rm -rf $(2)
mkdir -p $(2)/inputs $(LOG_DIR)
$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	--findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v $(RTL_FILES) \
	2>&1 | tee $(LOG_DIR)/eqcheck_reference.log
$(PYTHON) flow/drop_ports.py --top $(DESIGN) --port scan_out $(1) $(2)/inputs/netlist.v
cp -r $(3) $(2)/inputs/hints
golden_x=free; if grep -E '^(x|z|undriven|full_case|parallel_case)\b' $(2)/inputs/reference.findings; \
	then golden_x=dont_care; fi; \
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	-e 's|@TOP@|$(DESIGN)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	tools/eqcheck_job.yaml > $(2)/job.yaml
cd $(2) && $(EQCHECK) --config job.yaml 2>&1 | tee $(abspath $(LOG_DIR))/eqcheck.log
endef

.PHONY: eqcheck
eqcheck: equivalence

space := $(subst ,, )
comma := ,

# Every tool that the flow and the checks call must be on PATH
REQUIRED_TOOLS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad verilator

.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
