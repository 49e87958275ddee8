# Release: the whole build, the sign-off command with its release bars, then our own checks

RELEASE_DIR      = $(BUILD_DIR)/release
RELEASE_SUMMARY  = $(BUILD_DIR)/reports/release.txt
RELEASE_DRY     := $(findstring n,$(firstword -$(MAKEFLAGS)))

# Our checks on the files already built. They have no prerequisites, so that a planted fault is
# judged as it stands and no layout stage is redone.
CLOCK_CORNERS ?= slow fast
CLOCK_TARGETS := $(addprefix measure-clock-,slow fast)

.PHONY: measure-built measure-slices measure-slvt measure-utilisation measure-spares measure-hold-cells measure-clock $(CLOCK_TARGETS) \
	check-floorplan-built

measure-built: measure-slices measure-slvt measure-utilisation measure-spares measure-hold-cells measure-clock

measure-slices:
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/slice_distance.py --def $(FINAL_DEF) --slots $(SLICE_SLOTS) --settings $(PNR_SETTINGS) \
		| tee $(MEASURE_DIR)/slice_distance.txt

measure-slvt:
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/slvt_share.py --def $(FINAL_DEF) --settings $(PNR_SETTINGS) | tee $(MEASURE_DIR)/slvt_share.txt

measure-utilisation:
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/utilisation.py --def $(FINAL_DEF) --settings $(PNR_SETTINGS) | tee $(MEASURE_DIR)/utilisation.txt

measure-spares:
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/spares.py check --def $(FINAL_DEF) --spares $(SPARE_LIST) --settings $(PNR_SETTINGS) \
		| tee $(MEASURE_DIR)/spares.txt

# Hold cells by the class of the endpoint they serve, for the record (the plan's budgets are targets,
# which the run record and the README compare)
measure-hold-cells:
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/hold_cells.py $(FINAL_NETLIST) | tee $(MEASURE_DIR)/hold_cells.txt

measure-clock: $(addprefix measure-clock-,$(CLOCK_CORNERS))

$(CLOCK_TARGETS): measure-clock-%:
	mkdir -p $(MEASURE_DIR)
	$(call run_layout,scripts/clock_tree.tcl,$(MEASURE_DIR)/clock_tree_$*.log,$(call CLOCK_ENV,$*)) \
		|| { grep -E '^(clock|  )' $(MEASURE_DIR)/clock_tree_$*.log; exit 1; }
	grep -E '^(clock|  )' $(MEASURE_DIR)/clock_tree_$*.log
	@echo "clock tree at $*: PASS"

check-floorplan-built:
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --settings $(PNR_SETTINGS) | tee $(FLOORPLAN_CHECK).tmp
	mv $(FLOORPLAN_CHECK).tmp $(FLOORPLAN_CHECK)

# The Liberty models against the routed block, and the chain file with the checks of the chain trace
# and the hand-off SDC on their bad cases
.PHONY: release-model-compare release-scan-chains
release-model-compare: model-compare

release-scan-chains: $(SCAN_CHAIN_VIEW) views-cases

# The metal-only trials on the new base. Each trial must run to its figures; one that misses its margins
# is a target missed, which the release records in its verdicts and the README lists (release 1.6:
# the drain trial of the 1066.7 MHz part), while one that stops or gives no figures stops the release.
.PHONY: release-eco-trials eco-trials-judge
release-eco-trials:
	$(MAKE) --no-print-directory eco-trials || true
	$(MAKE) --no-print-directory eco-trials-judge

eco-trials-judge:
	@test -s $(ECO_TRIAL_DIR)/verdicts.txt || { echo "eco trials: FAIL no verdicts in $(ECO_TRIAL_DIR)"; exit 1; }
	@test $$(grep -cE '^eco trial [^ ]+: (PASS|FAIL) setup ' $(ECO_TRIAL_DIR)/verdicts.txt) -eq $(words $(ECO_TRIALS)) \
		|| { echo "eco trials: FAIL a trial gave no figures"; exit 1; }
	@grep -E '^eco trial [^ ]+: FAIL setup ' $(ECO_TRIAL_DIR)/verdicts.txt | sed 's/^/target missed: /' || true
	@echo "eco trials: $(words $(ECO_TRIALS)) trials gave their figures"

# Each part of 1.6 is a new base for later metal-only changes: its final DEF and netlist must be the
# ones whose digests were recorded beside those of the earlier bases
ifeq ($(GRADE),1200)
RELEASE_BASE_RECORD := eco/grade_1_6.sha256
else
RELEASE_BASE_RECORD := eco/base_1_6.sha256
endif

.PHONY: release-base-record
release-base-record:
	$(PYTHON) scripts/eco_base.py check --base $(BUILD_DIR) --record $(RELEASE_BASE_RECORD)

# Release steps in order. Each writes its output to $(RELEASE_DIR)/STEP.log and its verdict lines
# to verdicts.txt. release-checks runs our checks alone, on a build that is already there.
# Release 1.6 builds each part by the whole flow from rtl/: the 1066.7 MHz part with the base of 1.2
# that its frozen checks start from, and the grade, whose frozen checks start from the part's final
# DEF, after it. The metal-only trials run on each new base before its digests are checked.
RELEASE_BUILD_TARGETS := $(SIGNOFF_BUILD)
RELEASE_CONFIG         = $(LEVEL_CONFIG)
RELEASE_CHECKS        := measure-built scan-flush four-state check-floorplan-built drain-access capture-timing \
	release-model-compare release-scan-chains equivalence-final cdc-status release-eco-trials release-base-record
RELEASE_NETLIST_STEPS := scan-flush four-state
RELEASE_VERDICTS := ^(SIGNOFF |slice distance:|SLVT share:|utilisation:|spare check:|cells [0-9]+, hold cells|clock tree at|scan flush|four-state check|check_floorplan:|scan chains:|drain SRAM access:|capture timing: (slow|fast) PASS|[0-9]+ differences over|eco (base|patch|change|masks|wires):|eco trial [^ ]+:|target missed:|eco paths:|spare eco:|masks to order:|cdc status:|clk [0-9.]+ ns, pclk phase)

.PHONY: release release-part release-ready release-steps release-checks release-build release-signoff release-summary

release-steps: RELEASE_RUN = release-build release-built release-wait-part signoff-frozen-start release-signoff $(RELEASE_CHECKS)
release-checks: RELEASE_RUN = $(RELEASE_CHECKS)

# A dry run (make -n) goes through every step without writing a log
release-steps release-checks:
	@$(if $(RELEASE_DRY),,mkdir -p $(RELEASE_DIR); rm -f $(RELEASE_DIR)/failed $(RELEASE_DIR)/verdicts.txt;) for step in $(RELEASE_RUN); do \
		log=$(if $(RELEASE_DRY),/dev/null,$(RELEASE_DIR)/$$step.log); \
		verdicts=$(if $(RELEASE_DRY),/dev/null,$(RELEASE_DIR)/verdicts.txt); \
		echo "=== release step $$step"; start=$$(date +%s); \
		netlist=; case " $(RELEASE_NETLIST_STEPS) " in *" $$step "*) netlist=NETLIST=$(FINAL_NETLIST);; esac; \
		if $(MAKE) --no-print-directory $$step $$netlist 2>&1 | tee $$log; then \
			echo "$$step: passed in $$(( $$(date +%s) - start )) s" >> $$verdicts; \
			grep -E '$(RELEASE_VERDICTS)' $$log | sed 's/^/    /' >> $$verdicts || true; \
			continue; \
		fi; \
		echo "$$step: FAILED after $$(( $$(date +%s) - start )) s" >> $$verdicts; \
		echo "$$step" > $(if $(RELEASE_DRY),/dev/null,$(RELEASE_DIR)/failed); \
		echo "=== release stopped: $$step failed"; \
		if [ $$step = release-signoff ]; then grep -E '^(FAIL|ERROR) |^ +fail |^SIGNOFF ' $$log || true; \
		else tail -n 30 $$log; fi; \
		exit 1; \
	done

# The base of 1.2 builds beside the part (two jobs); each layout stage keeps its own thread count, so
# the results are those of a build alone
release-build:
	$(MAKE) --no-print-directory -j 2 $(RELEASE_BUILD_TARGETS)

# Nothing may be open in a release, so only a plain PASS will do. The run compares its figures with
# runs/signoff.csv, which a run of its own (signoff run --record) writes beforehand on the same
# build. The sign-off command starts
# without our make flags, because the faults that it plants run make again.
release-signoff:
	unset MAKEFLAGS MFLAGS MAKELEVEL; \
		$(call run_signoff,$(RELEASE_CONFIG),--release -j $(SIGNOFF_JOBS),$(LOG_DIR)/signoff_release.log)
	grep '^SIGNOFF ' $(LOG_DIR)/signoff_release.log | tail -n 1 | grep -q '^SIGNOFF PASS '

# A release starts from a committed tree and an empty build folder for each part
RELEASE_FOLDERS := build/tpe build/tpe_1200 build/base_1_2 build/tpe_trials build/tpe_1200_trials

release-ready:
	@test -z "$$(git status --porcelain)" \
		|| { echo "release refused: the work tree is not clean"; git status --short | head -n 20; exit 1; }
	@for folder in $(RELEASE_FOLDERS); do \
		test -z "$$(ls -A $$folder 2>/dev/null)" \
			|| { echo "release refused: $$folder is not empty, and a release builds from nothing"; exit 1; }; \
	done

# The peak memory is GNU time's maximum resident set, which is that of the largest single process
# of the run, not the sum of the processes that run at once.
RELEASE_TIMER = $(if $(RELEASE_DRY),,/usr/bin/time -v -o $(RELEASE_DIR)/time.txt)

# Both parts, each timed on its own, and the release passes only if both do
# Both parts side by side, each timed on its own with its output in build/release_PART.log, and the
# release passes only if both do. The grade's sign-off starts from the 1066.7 MHz part's final DEF, so
# its steps wait for that part's build (release-wait-part) before they sign off.
release: release-ready
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory release-part GRADE=1066 > build/release_1066.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory release-part GRADE=1200 > build/release_1200.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/tpe/reports/release.txt build/tpe_1200/reports/release.txt; \
	exit $$status

# Marks the part's build done, and for the grade waits up to RELEASE_WAIT_S for the 1066.7 MHz part's
PART_RELEASE_DIR := build/tpe/release
RELEASE_WAIT_S   ?= 7200

.PHONY: release-built release-wait-part
release-built:
	touch $(RELEASE_DIR)/built

release-wait-part:
	@if [ "$(GRADE)" = 1200 ]; then \
		waited=0; \
		while [ ! -e $(PART_RELEASE_DIR)/built ]; do \
			test ! -e $(PART_RELEASE_DIR)/failed \
				|| { echo "release of the grade: FAIL the 1066.7 MHz part stopped at $$(cat $(PART_RELEASE_DIR)/failed)"; exit 1; }; \
			test $$waited -lt $(RELEASE_WAIT_S) \
				|| { echo "release of the grade: FAIL no build of the 1066.7 MHz part after $$waited s"; exit 1; }; \
			sleep 30; waited=$$((waited + 30)); \
		done; \
		echo "release of the grade: the 1066.7 MHz part's build is done, after $$waited s"; \
	fi

release-part:
	mkdir -p $(RELEASE_DIR) $(dir $(RELEASE_SUMMARY))
	git rev-parse HEAD > $(RELEASE_DIR)/commit
	$(RELEASE_TIMER) $(MAKE) --no-print-directory release-steps || true
	$(MAKE) --no-print-directory release-summary

release-summary:
	@wall=$$(sed -n 's/^\s*Elapsed (wall clock) time ([^)]*): //p' $(RELEASE_DIR)/time.txt || true); \
	peak=$$(sed -n 's/^\s*Maximum resident set size (kbytes): //p' $(RELEASE_DIR)/time.txt || true); \
	memory="not measured"; if [ -n "$$peak" ]; then memory="$$((peak / 1024)) MB"; fi; \
	clean=yes; test -z "$$(git status --porcelain)" || clean=no; \
	failed=$$(cat $(RELEASE_DIR)/failed 2>/dev/null || true); \
	verdict="RELEASE PASS"; \
	if [ -n "$$failed" ]; then verdict="RELEASE FAIL at $$failed"; \
	elif [ $$clean = no ]; then verdict="RELEASE FAIL, the work tree changed during the run"; \
	elif [ -z "$$wall" ] || [ -z "$$peak" ]; then verdict="RELEASE FAIL, no time report"; fi; \
	{ \
		echo "tpe release, part $(GRADE) ($(LEVEL))"; \
		echo "commit: $$(cat $(RELEASE_DIR)/commit), work tree clean at the start and" \
			"$$([ $$clean = yes ] && echo "at the end" || echo "changed by the end")"; \
		echo "wall time: $${wall:-not measured} (m:ss or h:mm:ss)"; \
		echo "peak memory: $$memory, the largest single process" \
			"(maximum resident set from /usr/bin/time -v of the whole run)"; \
		echo "steps:"; \
		sed 's/^/  /' $(RELEASE_DIR)/verdicts.txt 2>/dev/null || echo "  none ran"; \
		echo "$$verdict"; \
	} > $(RELEASE_SUMMARY); \
	cat $(RELEASE_SUMMARY); \
	test "$$verdict" = "RELEASE PASS"
