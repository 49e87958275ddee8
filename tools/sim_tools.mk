# Runs in the four-state simulator: netlists at gate level and the bench on the RTL

POPPY ?= poppy

# $(1) run folder from tests/netlist/netlist_checks.py (files.f, plusargs.f, top),
# $(2) log in that folder. Cells run without their specify blocks, from unknown values.
define run_netlist_sim
(cd $(1) && $(POPPY) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps \
	--top $$(cat top) -f files.f -f plusargs.f > $(2) 2>&1)
endef

# RTL runs of the bench, from the project root, where the bench finds tests/cases.
# $(1) run folder (files.f, top), $(2) plusargs, $(3) log. A $error makes the exit 1.
define run_bench_sim
$(POPPY) sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps --top $$(cat $(1)/top) \
	-f $(1)/files.f $(2) < /dev/null > $(3) 2>&1
endef
