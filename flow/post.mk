# Layout stages of tpe after detailed placement: clock tree, routing, ECO, finish, GDS and views

include tools/post_tools.mk

ROUTE_TIMING_FILES := flow/route_timing.tcl flow/route_report.tcl $(SDC_FILES)

CTS_DB          := $(BUILD_DIR)/4_1_cts.odb
GLOBAL_ROUTE_DB := $(BUILD_DIR)/5_1_route_global.odb
ROUTE_GUIDES    := $(BUILD_DIR)/5_1_route_global.guide
DETAIL_ROUTE_DB := $(BUILD_DIR)/5_2_route_detail.odb
# In a build folder where the metal-only stage made the block, its database is what the finish
# takes, so that no rule of the views or checks goes back to the full flow
ECO_DB          := $(firstword $(wildcard $(BUILD_DIR)/5_4_spare_eco.odb) $(BUILD_DIR)/5_3_eco.odb)
export FINISH_INPUT := $(ECO_DB)
FINAL_DB        := $(BUILD_DIR)/final.odb
FINAL_DEF       := $(BUILD_DIR)/final.def
FINAL_NETLIST   := $(BUILD_DIR)/final.v
FINAL_SDC       := $(BUILD_DIR)/final.sdc
FINAL_SPEF      := $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef
FINAL_GDS       := $(BUILD_DIR)/final.gds
ROUTED_PICTURE  := $(BUILD_DIR)/routed.png

# The clock tree stage stitches the chains again in the order of the tree
CTS_SCAN_CHAINS := $(BUILD_DIR)/scan_chains_cts.tsv

$(eval $(call layout_stage,4_1_cts,$(call stage_files,4_1_cts) $(CTS_SCAN_CHAINS),flow/cts.tcl,\
	$(DETAIL_PLACE_DB) $(SCAN_CHAINS) $(ROUTE_TIMING_FILES) scripts/cell_budget.py))
$(eval $(call layout_stage,5_1_route_global,$(call stage_files,5_1_route_global) $(ROUTE_GUIDES),\
	flow/route_global.tcl,$(CTS_DB) $(ROUTE_TIMING_FILES)))
$(eval $(call layout_stage,5_2_route_detail,$(call stage_files,5_2_route_detail),flow/route_detail.tcl,\
	$(GLOBAL_ROUTE_DB) $(ROUTE_GUIDES) $(ROUTE_TIMING_FILES)))
$(eval $(call layout_stage,5_3_eco,$(call stage_files,5_3_eco),flow/eco.tcl,\
	$(DETAIL_ROUTE_DB) $(ROUTE_GUIDES) $(ROUTE_TIMING_FILES)))
$(eval $(call layout_stage,6_1_finish,$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SDC) $(FINAL_SPEF),\
	flow/finish.tcl,$(ECO_DB) $(ROUTE_TIMING_FILES)))

# GDS
$(STAMP_DIR)/gds.stamp: FORCE | $(FINAL_DEF)
	@$(PYTHON) flow/stamp.py $@ --files $(FINAL_DEF) flow/finish_gds.py $(PNR_COMMON) tools/post_tools.mk

$(FINAL_GDS): $(STAMP_DIR)/gds.stamp
	$(call run_gds_merge,$(FINAL_DEF),$@,$(LOG_DIR)/6_2_gds.log)

$(ROUTED_PICTURE): $(FINAL_DEF) flow/finish_picture.tcl
	$(call run_routed_picture,$(FINAL_DEF),$@,$(LOG_DIR)/routed_picture.log)

# Views: abstract LEF, and Liberty at SS and at FF, each corner in a session of its own. Their SDC
# is the functional one without set_driving_cell.
VIEW_DIR      := $(BUILD_DIR)/views
VIEW_SDC_DIR  := $(VIEW_DIR)/constraints
VIEW_SDC      := $(VIEW_SDC_DIR)/func.sdc
VIEW_LEF      := $(VIEW_DIR)/tpe.lef
VIEW_LIBS     := $(VIEW_DIR)/tpe_slow.lib $(VIEW_DIR)/tpe_fast.lib

$(VIEW_SDC): $(SDC_FILES)
	mkdir -p $(VIEW_SDC_DIR)
	for file in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done
	! grep -q set_driving_cell $(VIEW_SDC_DIR)/*.sdc

$(VIEW_LEF): $(FINAL_DB) flow/views.tcl
	mkdir -p $(VIEW_DIR)
	$(call run_layout,flow/views.tcl,$(LOG_DIR)/views_lef.log,VIEW=lef)

$(VIEW_DIR)/tpe_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(VIEW_SDC) flow/views.tcl
	mkdir -p $(VIEW_DIR)
	$(call run_layout,flow/views.tcl,$(LOG_DIR)/views_$*.log,VIEW=$* VIEW_SDC=$(VIEW_SDC))

# Hand-off SDC of each mode at each corner, for timing the block from its netlist and SPEF. The
# budget helper's reference register is written as its clock arrival, so the files read without
# the sign-off install. OpenSTA writes them because sign-off times in OpenSTA, and the router's
# timer picks another reference register and reads an output delay's reference at the other
# side. Each file is then timed alone and must give every port the slack of its mode's own
# constraints.
STA ?= sta
HANDOFF_DIR       := $(VIEW_DIR)/handoff
HANDOFF_CASES     := func_slow func_fast shift_slow shift_fast
HANDOFF_SDC       := $(HANDOFF_CASES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_CHECK_DIR := $(BUILD_DIR)/reports/handoff
HANDOFF_REPORT    := $(BUILD_DIR)/reports/handoff_sdc.txt

# $(1) script, $(2) log, $(3) more environment words
define run_sta
mkdir -p $(LOG_DIR)
$(3) BUILD_DIR=$(BUILD_DIR) $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { grep '^Error' $(2); exit 1; }
endef

# Passes only where grep reads the file and finds no source, install path or helper call
check_handoff_sdc = status=0; \
	grep -nE '/opt/signoff|(^|[[;{])[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|reference_pin' \
	$(1) || status=$$?; test $$status -eq 1 || { echo "$(1) needs the sign-off install or is unreadable"; exit 1; }

handoff_env = HANDOFF_CASE=$(1) HANDOFF_SDC=$(2) HANDOFF_FIGURES=$(HANDOFF_CHECK_DIR)/$(1).figures \
	HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/$(1).txt MODE_SDC=$(if $(filter func_%,$(1)),$(FUNC_SDC),$(SHIFT_SDC))

$(HANDOFF_DIR)/%.sdc: $(FINAL_NETLIST) $(FINAL_SPEF) $(SDC_FILES) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)
	$(call run_sta,flow/handoff_sdc.tcl,$(LOG_DIR)/handoff_$*.log,HANDOFF_STEP=write $(call handoff_env,$*,$@.tmp))
	$(call check_handoff_sdc,$@.tmp)
	$(call run_sta,flow/handoff_sdc.tcl,$(LOG_DIR)/handoff_$*_check.log,HANDOFF_STEP=check $(call handoff_env,$*,$@.tmp))
	mv $@.tmp $@

$(HANDOFF_REPORT): $(HANDOFF_SDC)
	cat $(HANDOFF_CASES:%=$(HANDOFF_CHECK_DIR)/%.txt) | tee $@

# Scan chains for test pattern generation, traced in the final DEF, as the order can change after
# the stitch
SCAN_CHAIN_VIEW := $(VIEW_DIR)/scan_chains.tsv

$(SCAN_CHAIN_VIEW): $(FINAL_DEF) scripts/scan_chains.py $(PNR_SETTINGS)
	mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/scan_chains.py --def $(FINAL_DEF) --settings $(PNR_SETTINGS) --out $@

# Spare cells for metal-only changes, as the finished block holds them, with the nets of each spare
# that a change used
SPARE_VIEW := $(VIEW_DIR)/spares.tsv

$(SPARE_VIEW): $(FINAL_DEF) $(SPARE_LIST) scripts/spares.py $(PNR_SETTINGS)
	mkdir -p $(VIEW_DIR) $(MEASURE_DIR)
	$(PYTHON) scripts/spares.py check --def $(FINAL_DEF) --spares $(SPARE_LIST) --settings $(PNR_SETTINGS) \
		--view $@.tmp | tee $(MEASURE_DIR)/spares.txt
	mv $@.tmp $@

# Liberty models against the routed block under the hand-off SDC of func mode, a session for each
# subject and corner
MODEL_COMPARE_DIR    := $(BUILD_DIR)/reports/model_compare
MODEL_COMPARE_REPORT := $(BUILD_DIR)/reports/model_compare.txt

model_compare_env = MODEL_COMPARE_DIR=$(MODEL_COMPARE_DIR) MODEL_COMPARE_REPORT=$(MODEL_COMPARE_REPORT) \
	MODEL_STEP=$(1) MODEL_SUBJECT=$(2) MODEL_CORNER=$(3) MODEL_SDC=$(HANDOFF_DIR)/func_$(3).sdc

model-compare: $(VIEW_LIBS) $(HANDOFF_DIR)/func_slow.sdc $(HANDOFF_DIR)/func_fast.sdc
	rm -rf $(MODEL_COMPARE_DIR) $(MODEL_COMPARE_REPORT)
	mkdir -p $(MODEL_COMPARE_DIR)
	$(call run_layout,scripts/model_compare.tcl,$(MODEL_COMPARE_DIR)/model_slow.log,\
		$(call model_compare_env,time,model,slow)) || { grep '^Error' $(MODEL_COMPARE_DIR)/model_slow.log; exit 1; }
	$(call run_layout,scripts/model_compare.tcl,$(MODEL_COMPARE_DIR)/block_slow.log,\
		$(call model_compare_env,time,block,slow)) || { grep '^Error' $(MODEL_COMPARE_DIR)/block_slow.log; exit 1; }
	$(call run_layout,scripts/model_compare.tcl,$(MODEL_COMPARE_DIR)/model_fast.log,\
		$(call model_compare_env,time,model,fast)) || { grep '^Error' $(MODEL_COMPARE_DIR)/model_fast.log; exit 1; }
	$(call run_layout,scripts/model_compare.tcl,$(MODEL_COMPARE_DIR)/block_fast.log,\
		$(call model_compare_env,time,block,fast)) || { grep '^Error' $(MODEL_COMPARE_DIR)/block_fast.log; exit 1; }
	$(call run_layout,scripts/model_compare.tcl,$(MODEL_COMPARE_DIR)/table.log,\
		$(call model_compare_env,table)) || { grep '^Error' $(MODEL_COMPARE_DIR)/table.log; exit 1; }
	cat $(MODEL_COMPARE_REPORT)

# The chain trace and the hand-off check must fail on their hand-made bad cases
VIEW_CASES    := tests/cases/views
VIEW_CASE_DIR := $(BUILD_DIR)/reports/view_cases

views-cases:
	rm -rf $(VIEW_CASE_DIR)
	mkdir -p $(VIEW_CASE_DIR)
	! $(PYTHON) scripts/scan_chains.py --def $(VIEW_CASES)/bad_chains.def --settings $(PNR_SETTINGS) \
		--out $(VIEW_CASE_DIR)/bad_chains.tsv > $(VIEW_CASE_DIR)/scan_chains.txt
	grep -q "chain 0 does not reach scan_out\[0\]" $(VIEW_CASE_DIR)/scan_chains.txt
	grep -q "chain 1 reaches a1 a second time" $(VIEW_CASE_DIR)/scan_chains.txt
	test ! -e $(VIEW_CASE_DIR)/bad_chains.tsv
	( $(call check_handoff_sdc,$(VIEW_CASES)/bad_handoff.sdc) ) > $(VIEW_CASE_DIR)/handoff.txt && exit 1 || true
	grep -q "/opt/signoff" $(VIEW_CASE_DIR)/handoff.txt
	grep -q "at_mean_arrival" $(VIEW_CASE_DIR)/handoff.txt
	@echo "the chain trace and the hand-off check failed on their bad cases, as they should"

# Our own measurements of the finished block. Each prints its figure and PASS or FAIL.
MEASURE_DIR := $(BUILD_DIR)/reports/measure

CLOCK_ENV = $(LAYOUT_ENV) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(BUILD_DIR)/final_$(1).spef CLOCK_CORNER=$(1)

measure: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/slice_distance.py --def $(FINAL_DEF) --slots $(SLICE_SLOTS) --settings $(PNR_SETTINGS) \
		| tee $(MEASURE_DIR)/slice_distance.txt
	$(PYTHON) scripts/slvt_share.py --def $(FINAL_DEF) --settings $(PNR_SETTINGS) | tee $(MEASURE_DIR)/slvt_share.txt
	$(PYTHON) scripts/utilisation.py --def $(FINAL_DEF) --settings $(PNR_SETTINGS) | tee $(MEASURE_DIR)/utilisation.txt
	$(PYTHON) scripts/spares.py check --def $(FINAL_DEF) --spares $(SPARE_LIST) --settings $(PNR_SETTINGS) \
		| tee $(MEASURE_DIR)/spares.txt
	$(PYTHON) scripts/hold_cells.py $(FINAL_NETLIST) | tee $(MEASURE_DIR)/hold_cells.txt
	$(call run_layout,scripts/clock_tree.tcl,$(MEASURE_DIR)/clock_tree_slow.log,$(call CLOCK_ENV,slow)) \
		|| { grep -E '^(clock|  )' $(MEASURE_DIR)/clock_tree_slow.log; exit 1; }
	grep -E '^(clock|  )' $(MEASURE_DIR)/clock_tree_slow.log
	$(call run_layout,scripts/clock_tree.tcl,$(MEASURE_DIR)/clock_tree_fast.log,$(call CLOCK_ENV,fast)) \
		|| { grep -E '^(clock|  )' $(MEASURE_DIR)/clock_tree_fast.log; exit 1; }
	grep -E '^(clock|  )' $(MEASURE_DIR)/clock_tree_fast.log

# Where the cells, the power and the clock tree go: tables of the finished block. The power and
# clock activity tables read the sign-off command's power per instance and pin activity on the
# sustained workload, so they need a sign-off run of the same build in SIGNOFF_OUT.
TABLES_DIR  := $(BUILD_DIR)/reports/tables
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SRAM_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TABLE_CLOCK_ENV = $(call CLOCK_ENV,$(1)) CLOCK_REPORT=$(TABLES_DIR)/clock_report_$(1).txt

.PHONY: measure-tables
measure-tables:
	mkdir -p $(TABLES_DIR)
	$(PYTHON) scripts/cell_kinds.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --tsv $(TABLES_DIR)/cell_kinds.tsv \
		> $(TABLES_DIR)/cell_kinds.txt
	$(PYTHON) scripts/power_groups.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
		--instances $(SIGNOFF_OUT)/power/instances.tsv --sram-liberty $(SRAM_LIB) --period-ns $(CLK_PERIOD_NS) --macro-mw 2.0 \
		> $(TABLES_DIR)/power_groups.txt
	$(PYTHON) scripts/clock_activity.py --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(FINAL_NETLIST) \
		--spare-prefix $(SPARE_PREFIX) > $(TABLES_DIR)/clock_activity.txt
	$(call run_layout,scripts/clock_report.tcl,$(TABLES_DIR)/clock_report_slow.log,$(call TABLE_CLOCK_ENV,slow))
	$(call run_layout,scripts/clock_report.tcl,$(TABLES_DIR)/clock_report_fast.log,$(call TABLE_CLOCK_ENV,fast))
	@echo "tables in $(TABLES_DIR)"

# Setup deficit by unit: every clk endpoint within DEFICIT_LIMIT_PS of failing, by unit, on the placed
# database with estimated wires, or on a routed one with its SPEF (DEFICIT_SPEF)
DEFICIT_DB       ?= $(DETAIL_PLACE_DB)
DEFICIT_LIMIT_PS ?= 400
DEFICIT_GOAL_PS  ?= 25
DEFICIT_DIR      := $(BUILD_DIR)/reports/deficit

.PHONY: deficit-table
deficit-table:
	mkdir -p $(DEFICIT_DIR)
	$(call run_layout,scripts/deficit_paths.tcl,$(DEFICIT_DIR)/deficit_paths.log,$(LAYOUT_ENV) \
		DEFICIT_DB=$(DEFICIT_DB) DEFICIT_OUT=$(DEFICIT_DIR)/paths.tsv DEFICIT_LIMIT_PS=$(DEFICIT_LIMIT_PS) \
		$(if $(DEFICIT_SPEF),DEFICIT_SPEF=$(DEFICIT_SPEF))) || { grep 'deficit paths' $(DEFICIT_DIR)/deficit_paths.log; exit 1; }
	$(PYTHON) scripts/deficit_by_unit.py $(DEFICIT_DIR)/paths.tsv --goal $(DEFICIT_GOAL_PS) \
		--title "$(DEFICIT_DB) at $(CLK_PERIOD_NS) ns" | tee $(DEFICIT_DIR)/by_unit.txt

# Capture mode (scan_mode 1, scan_en 0, clocks from the tester at 10 ns), which the sign-off command
# does not time: scan_en at every SE pin, and the paths of func and shift again. One corner a session.
CAPTURE_CORNERS := slow fast
CAPTURE_DIR     := $(BUILD_DIR)/reports/capture

.PHONY: capture-timing
capture-timing:
	mkdir -p $(CAPTURE_DIR)
	for corner in $(CAPTURE_CORNERS); do \
		BUILD_DIR=$(BUILD_DIR) CAPTURE_CORNER=$$corner $(STA) -no_init -no_splash -threads $(THREADS) \
			-exit scripts/capture_timing.tcl > $(CAPTURE_DIR)/capture_$$corner.log 2>&1; status=$$?; \
		grep '^capture timing' $(CAPTURE_DIR)/capture_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

# Each measurement must fail on the hand-made bad case
MEASURE_CASES := tests/cases/measure

measure-cases:
	mkdir -p $(MEASURE_DIR)
	! $(PYTHON) scripts/hold_cells.py $(MEASURE_CASES)/no_such.v > $(MEASURE_DIR)/hold_cells_missing.txt
	grep -q "hold cells: FAIL cannot read $(MEASURE_CASES)/no_such.v" $(MEASURE_DIR)/hold_cells_missing.txt
	! $(PYTHON) scripts/slice_distance.py --def $(MEASURE_CASES)/bad_final.def --slots $(MEASURE_CASES)/slices.tsv \
		--settings $(PNR_SETTINGS) > $(MEASURE_DIR)/slice_distance_bad.txt
	grep -q "FAIL" $(MEASURE_DIR)/slice_distance_bad.txt
	! $(PYTHON) scripts/slvt_share.py --def $(MEASURE_CASES)/bad_final.def --settings $(PNR_SETTINGS) \
		> $(MEASURE_DIR)/slvt_share_bad.txt
	grep -q "FAIL" $(MEASURE_DIR)/slvt_share_bad.txt
	! $(PYTHON) scripts/utilisation.py --def $(MEASURE_CASES)/bad_final.def --settings $(PNR_SETTINGS) \
		> $(MEASURE_DIR)/utilisation_bad.txt
	grep -q "FAIL" $(MEASURE_DIR)/utilisation_bad.txt
	$(call run_layout,scripts/clock_tree.tcl,$(MEASURE_DIR)/clock_tree_bad.log,\
		$(LAYOUT_ENV) CLOCK_DEF=$(MEASURE_CASES)/bad_final.def CLOCK_CORNER=slow) && exit 1 || true
	grep -q "clock tree: FAIL" $(MEASURE_DIR)/clock_tree_bad.log
	! $(PYTHON) scripts/cell_kinds.py --def $(MEASURE_CASES)/kinds_unparsed.def --netlist $(MEASURE_CASES)/kinds.v \
		> $(MEASURE_DIR)/cell_kinds_bad.txt
	grep -q "cell kinds: FAIL .*cannot parse component" $(MEASURE_DIR)/cell_kinds_bad.txt
	! $(PYTHON) scripts/cell_kinds.py --def $(MEASURE_CASES)/kinds_empty.def --netlist $(MEASURE_CASES)/kinds.v \
		> $(MEASURE_DIR)/cell_kinds_empty.txt
	grep -q "cell kinds: FAIL .*holds no placed cells" $(MEASURE_DIR)/cell_kinds_empty.txt
	! $(PYTHON) scripts/power_groups.py --def $(MEASURE_CASES)/kinds.def --netlist $(MEASURE_CASES)/kinds.v \
		--instances $(MEASURE_CASES)/power_unparsed.tsv > $(MEASURE_DIR)/power_groups_bad.txt
	grep -q "power groups: FAIL .*cannot parse" $(MEASURE_DIR)/power_groups_bad.txt
	! $(PYTHON) scripts/power_groups.py --def $(MEASURE_CASES)/kinds.def --netlist $(MEASURE_CASES)/kinds.v \
		--instances $(MEASURE_CASES)/power.tsv --expect clock=0.5 > $(MEASURE_DIR)/power_groups_totals.txt
	grep -q "power groups: FAIL group totals do not match" $(MEASURE_DIR)/power_groups_totals.txt
	$(call run_layout,scripts/clock_report.tcl,$(MEASURE_DIR)/clock_report_bad.log,\
		$(LAYOUT_ENV) CLOCK_DEF=$(MEASURE_CASES)/clock_unparsed.def CLOCK_CORNER=slow \
		CLOCK_REPORT=$(MEASURE_DIR)/clock_report_bad.txt) && exit 1 || true
	grep -q "clock report: FAIL .*declares" $(MEASURE_DIR)/clock_report_bad.log
	$(call run_layout,scripts/clock_report.tcl,$(MEASURE_DIR)/clock_report_latch.log,\
		$(LAYOUT_ENV) CLOCK_DEF=$(MEASURE_CASES)/clock_latch.def CLOCK_CORNER=slow \
		CLOCK_REPORT=$(MEASURE_DIR)/clock_report_latch.txt) && exit 1 || true
	grep -q "clock report: FAIL the walk reached" $(MEASURE_DIR)/clock_report_latch.log
	! $(PYTHON) scripts/clock_activity.py --activity tests/cases/activity/tiny_changes.tcl \
		--netlist tests/cases/activity/tiny.v > $(MEASURE_DIR)/clock_activity_bad.txt
	grep -q "clock activity: FAIL" $(MEASURE_DIR)/clock_activity_bad.txt
	! $(PYTHON) scripts/clock_activity.py --activity tests/cases/activity/tiny_no_clock.tcl \
		--netlist tests/cases/activity/tiny.v > $(MEASURE_DIR)/clock_activity_missing.txt
	grep -q "clock activity: FAIL" $(MEASURE_DIR)/clock_activity_missing.txt
	BUILD_DIR=tests/cases/capture CAPTURE_CORNER=slow $(STA) -no_init -no_splash -threads $(THREADS) \
		-exit scripts/capture_timing.tcl > $(MEASURE_DIR)/capture_bad.log 2>&1 && exit 1 || true
	grep -q "capture timing: FAIL cannot read tests/cases/capture/final.v" $(MEASURE_DIR)/capture_bad.log
	! $(PYTHON) scripts/spares.py check --def tests/cases/spares/bad_placed.def --spares tests/cases/spares/spares.tsv \
		--settings $(PNR_SETTINGS) > $(MEASURE_DIR)/spares_bad.txt
	while read -r fault; do \
		grep -qF -- "$$fault" $(MEASURE_DIR)/spares_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done < tests/cases/spares/bad_placed.faults
	! $(PYTHON) scripts/cell_budget.py --def $(MEASURE_CASES)/kinds.def --settings $(MEASURE_CASES)/budget_tight.tcl \
		> $(MEASURE_DIR)/cell_budget_bad.txt
	grep -qx "cell budget: FAIL logic 3 over 1" $(MEASURE_DIR)/cell_budget_bad.txt
	! $(PYTHON) scripts/deficit_by_unit.py $(MEASURE_CASES)/deficit_unparsed.tsv > $(MEASURE_DIR)/deficit_bad.txt 2>&1
	grep -q "deficit by unit: FAIL cannot parse line 3" $(MEASURE_DIR)/deficit_bad.txt
	@echo "every measurement failed on its bad case, as it should"

# Sign-off: the whole build from its sources, then the sign-off command and our measurements
.PHONY: cts route eco finish gds views model-compare views-cases measure measure-cases signoff
cts: $(CTS_DB)
route: $(DETAIL_ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS) $(ROUTED_PICTURE)
views: $(FINAL_GDS) $(VIEW_LEF) $(VIEW_LIBS) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_SDC) $(HANDOFF_SDC) \
	$(HANDOFF_REPORT) $(SCAN_CHAIN_VIEW) $(SPARE_VIEW)

# Sign-off of each part, built by the whole flow from rtl/ in its own build folder: the 1066.7 MHz part
# under signoff/tpe.toml, whose frozen checks hold it to the base of release 1.2 (make frozen-base), and
# the 1200 MHz grade under signoff/tpe_1200.toml, whose frozen checks hold it to the 1066.7 MHz part's
# final DEF in build/tpe, which make signoff builds first. Our own checks run whatever the sign-off
# verdict, and the target fails if any fails.
SIGNOFF_FAILED := $(LOG_DIR)/signoff.failed

define own_checks
$(MAKE) measure || echo measure >> $(SIGNOFF_FAILED)
$(MAKE) check-floorplan-built || echo check-floorplan >> $(SIGNOFF_FAILED)
$(MAKE) scan-flush NETLIST=$(FINAL_NETLIST) || echo scan-flush >> $(SIGNOFF_FAILED)
$(MAKE) four-state NETLIST=$(FINAL_NETLIST) || echo four-state >> $(SIGNOFF_FAILED)
$(MAKE) drain-access || echo drain-access >> $(SIGNOFF_FAILED)
$(MAKE) capture-timing || echo capture-timing >> $(SIGNOFF_FAILED)
$(MAKE) model-compare || echo model-compare >> $(SIGNOFF_FAILED)
$(MAKE) equivalence-final || echo equivalence-final >> $(SIGNOFF_FAILED)
$(MAKE) cdc-status || echo cdc-status >> $(SIGNOFF_FAILED)
@if test -e $(SIGNOFF_FAILED); then echo "failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
@echo "sign-off command and own checks passed"
endef

# The final netlist of the part proved equal to the RTL by the equivalence checker, every compare point
# included, where the sign-off command's rtl check leaves the array's part_q to random cycles
.PHONY: equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(FINAL_NETLIST)

ifeq ($(GRADE),1200)
SIGNOFF_BUILD := gds views
else
SIGNOFF_BUILD := frozen-base gds views
endif
SIGNOFF_CONFIG = $(LEVEL_CONFIG)

.PHONY: signoff-part signoff-frozen-start
signoff-frozen-start:
	@if [ "$(GRADE)" = 1200 ]; then \
		test -s build/tpe/final.def || { echo "sign-off of the grade: FAIL no final DEF of the 1066.7 MHz part in build/tpe"; exit 1; }; \
	fi

signoff-part: $(SIGNOFF_BUILD) signoff-frozen-start
	rm -f $(SIGNOFF_FAILED)
	unset MAKEFLAGS MFLAGS MAKELEVEL; $(call run_signoff,$(SIGNOFF_CONFIG),-j $(SIGNOFF_JOBS),$(LOG_DIR)/signoff.log) \
		|| echo "sign-off command" >> $(SIGNOFF_FAILED)
	$(own_checks)

signoff:
	status=0; \
	for grade in 1066 1200; do \
		$(MAKE) --no-print-directory signoff-part GRADE=$$grade || { status=1; echo "sign-off of part $$grade: FAIL"; }; \
	done; \
	exit $$status
