# Gate-level checks of a netlist (scan flush, four-state reset) and the drain SRAM access check

include tools/sim_tools.mk

CHECK_DIR       ?= $(BUILD_DIR)/checks
# The chains as the clock tree stage left them, or as the last metal-only change traced them again
SCAN_CHAIN_FILE ?= $(firstword $(wildcard $(BUILD_DIR)/scan_chains_eco.tsv) $(BUILD_DIR)/scan_chains_cts.tsv)
NETLIST_CHECKS  := tests/netlist/netlist_checks.py
SCAN_FLUSH_DIR  := $(CHECK_DIR)/scan_flush
FOUR_STATE_DIR  := $(CHECK_DIR)/four_state

.PHONY: scan-flush four-state check-netlist-given

check-netlist-given:
	@test -n "$(NETLIST)" || { echo "give the netlist: make $(MAKECMDGOALS) NETLIST=PATH"; exit 1; }

# CUT_CHAIN=k and FLOAT_OUTPUT=port damage the copy of the netlist on purpose,
# to see each check fail.
scan-flush: check-netlist-given
	rm -rf $(SCAN_FLUSH_DIR)
	$(PYTHON) $(NETLIST_CHECKS) prepare scan --netlist $(NETLIST) --chains $(SCAN_CHAIN_FILE) \
		--settings $(PNR_SETTINGS) --out $(SCAN_FLUSH_DIR) $(if $(CUT_CHAIN),--cut-chain $(CUT_CHAIN))
	status=0; $(call run_netlist_sim,$(SCAN_FLUSH_DIR),sim.log) || status=$$?; \
		$(PYTHON) $(NETLIST_CHECKS) judge scan $(SCAN_FLUSH_DIR)/sim.log --status $$status

four-state: check-netlist-given
	rm -rf $(FOUR_STATE_DIR)
	$(PYTHON) $(NETLIST_CHECKS) prepare four_state --netlist $(NETLIST) --out $(FOUR_STATE_DIR) \
		$(if $(FLOAT_OUTPUT),--float-output $(FLOAT_OUTPUT))
	status=0; $(call run_netlist_sim,$(FOUR_STATE_DIR),sim.log) || status=$$?; \
		$(PYTHON) $(NETLIST_CHECKS) judge four_state $(FOUR_STATE_DIR)/sim.log --status $$status

# The bench of sign-off on the RTL, with the drain SRAM access assertion bound into tpe_drain.
# Sign-off refuses a bench that binds into the design, so this check runs apart from it, on
# the files and runs that design.json gives the sign-off bench, and the runs of any extra
# bench of the level's configuration that shares its top (none since the saturation runs joined
# the twelve).
DRAIN_ACCESS_DIR    := $(CHECK_DIR)/drain_access
DRAIN_ACCESS_MODELS := tb/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv
DRAIN_ACCESS_BIND   := tb/tpe_drain_access.sv

.PHONY: drain-access

drain-access:
	rm -rf $(DRAIN_ACCESS_DIR)
	mkdir -p $(DRAIN_ACCESS_DIR)
	$(PYTHON) -c 'import json, sys, tomllib; \
		folder, bind, config = sys.argv[1], sys.argv[2], sys.argv[3]; models = sys.argv[5:]; \
		design = json.load(open(sys.argv[4])); bench = design["bench"]; \
		period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]; \
		extra = tomllib.load(open(config, "rb")).get("extra_bench", []); \
		runs = bench["plusargs"] + [run for more in extra if more["top"] == bench["top"] for run in more["plusargs"]]; \
		open(folder + "/top", "w").write(bench["top"] + "\n"); \
		open(folder + "/files.f", "w").write("\n".join(models + design["files"] + bench["files"] + [bind]) + "\n"); \
		open(folder + "/runs", "w").write("".join(f"{run} +period_ns={period}\n" for run in runs))' \
		$(DRAIN_ACCESS_DIR) $(DRAIN_ACCESS_BIND) $(LEVEL_CONFIG) $(DESIGN_JSON) $(DRAIN_ACCESS_MODELS)
	@total=0; failed=0; \
	while read -r -u 3 plusargs; do \
		total=$$((total + 1)); log=$(DRAIN_ACCESS_DIR)/run$$total.log; start=$$(date +%s%N); \
		status=0; $(call run_bench_sim,$(DRAIN_ACCESS_DIR),$$plusargs,$$log) || status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		problem=; \
		if grep -qE 'drain SRAM [0-9]+: ' $$log; then problem="the assertion failed"; \
		elif test $$status -ne 0; then problem="the simulator stopped with exit $$status"; \
		elif ! grep -q '^drain SRAM access check in ' $$log; then problem="the assertion is not in the bench"; \
		elif test "$$(tail -n 1 $$log)" != "BENCH PASS"; then problem="the run did not end on BENCH PASS"; fi; \
		if test -z "$$problem"; then echo "$$plusargs: PASS in $$milliseconds ms"; continue; fi; \
		failed=$$((failed + 1)); \
		echo "$$plusargs: FAIL, $$problem ($$log)"; \
		{ grep -E 'drain SRAM [0-9]+: ' $$log || tail -n 3 $$log; } | awk '!seen[$$0]++' | head -n 3 | sed 's/^/    /' || true; \
	done 3< $(DRAIN_ACCESS_DIR)/runs; \
	if test $$total -eq 0; then echo "drain SRAM access: FAIL, $(DESIGN_JSON) lists no bench runs"; exit 1; fi; \
	if test $$failed -ne 0; then echo "drain SRAM access: FAIL in $$failed of $$total runs"; exit 1; fi; \
	echo "drain SRAM access: PASS in $$total of $$total runs"
