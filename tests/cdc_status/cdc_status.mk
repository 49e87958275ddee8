# Core reset sweep over the status crossing, on the RTL (tests/cdc_status/README.rst). The full
# sweep runs in make signoff and make release; CI runs the reduced one and its bad input.

ifeq ($(origin run_bench_sim),undefined)
include tools/sim_tools.mk
endif

CDC_STATUS_DIR    := $(BUILD_DIR)/checks/cdc_status
CDC_STATUS_MODELS := tb/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv
CDC_STATUS_BENCH  := tests/cdc_status/tpe_cdc_status_tb.sv
# clk period and pclk phase of each run in ns, first at the clk of the 1066 MHz part, then at the 1200 MHz grade
CDC_STATUS_RUNS   ?= 0.9375:0.03 0.9375:0.11 0.9375:0.19 0.9375:0.27 \
	0.8333:0.10 0.8333:0.30 0.8333:0.50 0.8333:0.70
# Plusargs for every run, such as +wrong_expectation
CDC_STATUS_ARGS   ?=
CDC_STATUS_JOBS   ?= 2

.PHONY: cdc-status

# Two runs of one thread each
cdc-status: THREADS = 1

# At most CDC_STATUS_JOBS runs at once, each leaving its exit status beside its log. A run
# that ends on neither verdict, or whose exit disagrees with its verdict, counts as not run.

cdc-status:
	rm -rf $(CDC_STATUS_DIR)
	mkdir -p $(CDC_STATUS_DIR)
	$(PYTHON) -c 'import json, sys; \
		folder, design, bench, models = sys.argv[1], json.load(open(sys.argv[2])), sys.argv[3], sys.argv[4:]; \
		open(folder + "/top", "w").write("tpe_cdc_status_tb\n"); \
		open(folder + "/files.f", "w").write("\n".join(models + design["files"] + [bench]) + "\n")' \
		$(CDC_STATUS_DIR) $(DESIGN_JSON) $(CDC_STATUS_BENCH) $(CDC_STATUS_MODELS)

	@running=0; \
	for run in $(CDC_STATUS_RUNS); do \
		period=$${run%%:*}; phase=$${run##*:}; log=$(CDC_STATUS_DIR)/clk$${period}_phase$${phase}.log; \
		{ status=0; \
		  $(call run_bench_sim,$(CDC_STATUS_DIR),+period_ns=$$period +pclk_phase_ns=$$phase $(CDC_STATUS_ARGS),$$log) \
		  || status=$$?; echo $$status > $$log.exit; } & \
		running=$$((running + 1)); \
		if test $$running -ge $(CDC_STATUS_JOBS); then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait

	@cases=0; failed=0; broken=0; \
	for run in $(CDC_STATUS_RUNS); do \
		period=$${run%%:*}; phase=$${run##*:}; log=$(CDC_STATUS_DIR)/clk$${period}_phase$${phase}.log; \
		status=$$(cat $$log.exit 2> /dev/null || echo none); last=$$(tail -n 1 $$log 2> /dev/null || true); \
		run_cases=$$(grep -c '^case [0-9]*: ' $$log 2> /dev/null || true); \
		run_failed=$$(grep -c '^case [0-9]*: .*: FAIL ' $$log 2> /dev/null || true); \
		run_cases=$${run_cases:-0}; run_failed=$${run_failed:-0}; cases=$$((cases + run_cases)); \
		if test "$$last" = "cdc status: PASS" && test "$$status" = 0 && test $$run_cases -gt 0 \
			&& test $$run_failed -eq 0; then \
			echo "clk $$period ns, pclk phase $$phase ns: $$run_cases cases, PASS"; \
		elif test "$$last" = "cdc status: FAIL $$run_failed cases" && test "$$status" = 1 \
			&& test $$run_failed -gt 0; then \
			failed=$$((failed + run_failed)); \
			echo "clk $$period ns, pclk phase $$phase ns: $$run_failed of $$run_cases cases FAIL ($$log)"; \
			grep -m 1 '^case [0-9]*: .*: FAIL ' $$log | sed 's/^/    /'; \
		else \
			broken=$$((broken + 1)); \
			echo "clk $$period ns, pclk phase $$phase ns: did not run, exit $$status ($$log)"; \
			tail -n 3 $$log 2> /dev/null | sed 's/^/    /' || true; \
		fi; \
	done; \
	echo "$$cases cases in $(words $(CDC_STATUS_RUNS)) runs"; \
	if test $$broken -ne 0; then echo "$$broken of $(words $(CDC_STATUS_RUNS)) runs did not run"; fi; \
	if test $$failed -eq 0 && test $$broken -eq 0; then echo "cdc status: PASS"; \
	else echo "cdc status: FAIL $$((failed + broken)) cases"; exit 1; fi

# Reduced sweep for CI: the minimum reset length, two slots and one pclk phase at each clock. Its
# bad input expects STATUS 0x0F before the reset, so every case must fail.
CDC_STATUS_REDUCED      := 0.9375:0.03 0.8333:0.10
CDC_STATUS_REDUCED_ARGS := +lengths=1 +slots=2

.PHONY: cdc-status-reduced cdc-status-cases
cdc-status-reduced:
	$(MAKE) --no-print-directory cdc-status CDC_STATUS_DIR=$(CDC_STATUS_DIR)_reduced \
		CDC_STATUS_RUNS="$(CDC_STATUS_REDUCED)" CDC_STATUS_ARGS="$(CDC_STATUS_REDUCED_ARGS)"

cdc-status-cases:
	mkdir -p $(CDC_STATUS_DIR)_cases
	! $(MAKE) --no-print-directory cdc-status CDC_STATUS_DIR=$(CDC_STATUS_DIR)_wrong CDC_STATUS_RUNS="$(CDC_STATUS_REDUCED)" \
		CDC_STATUS_ARGS="$(CDC_STATUS_REDUCED_ARGS) +wrong_expectation" > $(CDC_STATUS_DIR)_cases/wrong.txt 2>&1
	grep -qx "cdc status: FAIL 274 cases" $(CDC_STATUS_DIR)_cases/wrong.txt \
		|| { tail -n 5 $(CDC_STATUS_DIR)_cases/wrong.txt; exit 1; }
	@echo "cdc status cases: PASS, the wrong expectation failed every case"
