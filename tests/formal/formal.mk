# Property checks of the normalization unit (tests/README.rst, sections "Property checks"
# and "Gating of the normalization stages"), run as one step.
#
# Each sby file must exit 0, and every task must end on the verdict listed below, with
# a return code of 0 in its status file. The FAIL tasks are the ones that must fail (a
# mutant or a broken copy of the RTL); sby returns 0 for them only when they do fail.
# A task that is not listed, a listed task with no status file, or any other verdict
# (UNKNOWN, ERROR, TIMEOUT) fails the step. The folder named by each prefix holds
# sby's own database of the run and is not a task.

FORMAL_DIR    := $(BUILD_DIR)/formal
FORMAL_JOBS   ?= 4
FORMAL_SBY    := tests/formal/norm_survivors.sby:norm tests/formal/norm_gating.sby:gating
FORMAL_EXPECT ?= norm_skid_half:PASS norm_table_load:PASS norm_lag_hold:PASS \
	norm_lag_stuck:FAIL norm_lag_model:PASS \
	gating_miter:PASS gating_miter_fault:FAIL gating_hold:PASS gating_hold_ungated:FAIL

.PHONY: formal

formal:
	@command -v sby > /dev/null || { echo "formal: FAIL, sby is not on PATH"; exit 1; }
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)
	@broken=0; \
	for item in $(FORMAL_SBY); do \
		file=$${item%%:*}; prefix=$${item##*:}; \
		if sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/$$prefix $$file > $(FORMAL_DIR)/$$prefix.log 2>&1; then \
			echo "$$file: sby exit 0"; \
		else \
			status=$$?; broken=$$((broken + 1)); \
			echo "$$file: sby exit $$status ($(FORMAL_DIR)/$$prefix.log)"; \
			grep 'DONE' $(FORMAL_DIR)/$$prefix.log | sed 's/^/    /' || true; \
		fi; \
	done; \
	for item in $(FORMAL_EXPECT); do \
		task=$${item%%:*}; want=$${item##*:}; file=$(FORMAL_DIR)/$$task/status; \
		if test -f $$file; then got=$$(cut -d ' ' -f 1,2 $$file); else got=none; fi; \
		if test "$$got" = "$$want 0"; then echo "$$task: $$want as expected"; \
		else broken=$$((broken + 1)); echo "$$task: $$got, expected $$want 0"; fi; \
	done; \
	for folder in $(FORMAL_DIR)/*/; do \
		task=$$(basename $$folder); \
		case " $(FORMAL_EXPECT) $(FORMAL_SBY) " in *" $$task:"*|*":$$task "*) ;; \
			*) broken=$$((broken + 1)); echo "$$task: not in the expected list";; esac; \
	done; \
	if test $$broken -eq 0; then echo "formal: PASS $(words $(FORMAL_EXPECT)) tasks"; \
	else echo "formal: FAIL $$broken"; exit 1; fi

# Bad cases of the step, on the survivors' file alone (about 10 seconds each). Each must
# make the step fail: a wrong verdict in the list, a task that ran but is not listed, a
# listed task that did not run, a task that fails where the file expects a pass (the
# file with the "expect fail" of lag_stuck taken out), and no sby on PATH.
FORMAL_CASES_DIR  := $(BUILD_DIR)/formal_cases
FORMAL_NORM_TASKS := norm_skid_half:PASS norm_table_load:PASS norm_lag_hold:PASS norm_lag_model:PASS

.PHONY: formal-cases

formal-cases:
	rm -rf $(FORMAL_CASES_DIR)
	mkdir -p $(FORMAL_CASES_DIR)
	sed -e '/^lag_stuck: expect fail$$/d' tests/formal/norm_survivors.sby > $(FORMAL_CASES_DIR)/no_expect.sby
	! cmp -s tests/formal/norm_survivors.sby $(FORMAL_CASES_DIR)/no_expect.sby
	@failed=0; \
	run_case() { \
		name=$$1; reason=$$2; shift 2; \
		if $(MAKE) --no-print-directory formal FORMAL_DIR=$(FORMAL_CASES_DIR)/$$name "$$@" \
			> $(FORMAL_CASES_DIR)/$$name.log 2>&1; then \
			failed=$$((failed + 1)); echo "$$name: the step passed, expected a failure"; \
		elif grep -q -x -- "$$reason" $(FORMAL_CASES_DIR)/$$name.log; then \
			echo "$$name: failed as expected: $$reason"; \
		else failed=$$((failed + 1)); \
			echo "$$name: failed, but without the line '$$reason' ($(FORMAL_CASES_DIR)/$$name.log)"; fi; \
	}; \
	run_case wrong_verdict "norm_lag_stuck: FAIL 0, expected PASS 0" \
		FORMAL_SBY=tests/formal/norm_survivors.sby:norm \
		"FORMAL_EXPECT=$(FORMAL_NORM_TASKS) norm_lag_stuck:PASS"; \
	run_case unlisted_task "norm_lag_model: not in the expected list" \
		FORMAL_SBY=tests/formal/norm_survivors.sby:norm \
		"FORMAL_EXPECT=$(filter-out norm_lag_model:PASS,$(FORMAL_NORM_TASKS)) norm_lag_stuck:FAIL"; \
	run_case task_not_run "gating_hold: none, expected PASS 0" \
		FORMAL_SBY=tests/formal/norm_survivors.sby:norm \
		"FORMAL_EXPECT=$(FORMAL_NORM_TASKS) norm_lag_stuck:FAIL gating_hold:PASS"; \
	run_case unexpected_fail "norm_lag_stuck: FAIL 2, expected FAIL 0" \
		FORMAL_SBY=$(FORMAL_CASES_DIR)/no_expect.sby:norm \
		"FORMAL_EXPECT=$(FORMAL_NORM_TASKS) norm_lag_stuck:FAIL"; \
	run_case no_sby "formal: FAIL, sby is not on PATH" PATH=/usr/bin:/bin \
		FORMAL_SBY=tests/formal/norm_survivors.sby:norm \
		"FORMAL_EXPECT=$(FORMAL_NORM_TASKS) norm_lag_stuck:FAIL"; \
	if test $$failed -eq 0; then echo "formal cases: PASS 5 cases"; \
	else echo "formal cases: FAIL $$failed of 5"; exit 1; fi
