# Gate-level runs of a netlist in the four-state simulator

POPPY ?= poppy

# $(1) run folder from tests/netlist/netlist_checks.py (files.f, plusargs.f, top),
# $(2) log in that folder. Cells run without their specify blocks, from unknown values.
define run_netlist_sim
(cd $(1) && $(POPPY) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps \
	--top $$(cat top) -f files.f -f plusargs.f > $(2) 2>&1)
endef
