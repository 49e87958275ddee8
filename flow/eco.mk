# Block of record: the released base with the change of rtl/ since its release, made in metal and vias
# alone. The base is rebuilt from its own commit in a folder of its own and held to the digests
# recorded at its release. The change is what differs between the base's RTL and rtl/: the new RTL is
# synthesised, the logic that differs is mapped onto the base's spare cells, and only the touched nets
# are routed again. The changed block is written to $(BUILD_DIR), where the sign-off and our checks
# find it.

comma := ,

ECO_RELEASE     ?= 464c9ce
ECO_BASE_SOURCE ?= build/base/src
ECO_BASE        ?= $(ECO_BASE_SOURCE)/build/tpe
ECO_RECORD      ?= eco/base.sha256
ECO_MAP         ?= eco/drain_sat.map
ECO_NEW_RTL     ?= rtl
ECO_BUILD       ?= $(BUILD_DIR)
ECO_WORK        := $(ECO_BUILD)/eco
ECO_EDITS       := $(ECO_WORK)/edits.tsv
SPARE_ECO_DB    := $(ECO_BUILD)/5_4_spare_eco.odb
ECO_CHAIN_LIST  := $(ECO_BUILD)/scan_chains_eco.tsv

# The base's digests were recorded from a build at four threads, and a run repeats exactly only at
# the same count
ECO_BASE_THREADS := 4

.PHONY: metal-eco eco-base-build eco-base eco-record eco-change eco-synth eco-patch eco-layout spare-eco \
	eco-finish eco-cases

# Sources of the base from its commit, built by its own makefile without our make flags
eco-base-build:
	@commit=$$(git rev-parse --verify "$(ECO_RELEASE)^{commit}") || { echo "eco base: FAIL no commit $(ECO_RELEASE)"; exit 1; }; \
	if [ "$$(cat $(ECO_BASE_SOURCE)/.commit 2>/dev/null)" != "$$commit" ]; then \
		rm -rf $(ECO_BASE_SOURCE); mkdir -p $(ECO_BASE_SOURCE); \
		git archive "$$commit" | tar -x -C $(ECO_BASE_SOURCE); \
		echo "$$commit" > $(ECO_BASE_SOURCE)/.commit; \
		echo "eco base: sources of $$commit in $(ECO_BASE_SOURCE)"; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) \
		gds views THREADS=$(ECO_BASE_THREADS) > $(ECO_BASE_SOURCE)/../build.log 2>&1 \
		|| { tail -n 30 $(ECO_BASE_SOURCE)/../build.log; exit 1; }
	$(MAKE) --no-print-directory eco-base

eco-base:
	$(PYTHON) scripts/eco_base.py check --base $(ECO_BASE) --record $(ECO_RECORD)

# Run once on the release build, and commit the record with the release
eco-record:
	$(PYTHON) scripts/eco_base.py record --base $(ECO_BASE) --record $(ECO_RECORD)

# The change as the difference of the RTL, kept with the changed block
eco-change: eco-base-build
	mkdir -p $(ECO_WORK)
	status=0; diff -ru $(ECO_BASE_SOURCE)/rtl $(ECO_NEW_RTL) > $(ECO_WORK)/rtl.diff || status=$$?; \
		test $$status -le 1 || { echo "eco change: FAIL diff stopped with $$status"; exit 1; }
	@echo "eco change: $$(grep -c '^diff ' $(ECO_WORK)/rtl.diff) files of the RTL differ from $(ECO_RELEASE)," \
		"$$(grep -c '^+[^+]' $(ECO_WORK)/rtl.diff) lines added, $$(grep -c '^-[^-]' $(ECO_WORK)/rtl.diff) removed"

eco-synth: eco-change
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(patsubst rtl/%,$(ECO_NEW_RTL)/%,$(RTL_FILES))" synth

eco-patch: eco-synth
	rm -rf $(ECO_WORK)/patch
	$(PYTHON) scripts/eco_patch.py --base-synth $(ECO_BASE)/1_synth.v --base-final $(ECO_BASE)/final.v \
		--new-synth $(ECO_BUILD)/1_synth.v $(addprefix --liberty ,$(EQUIV_LIBS)) \
		--spares $(ECO_BASE)/spares.tsv --def $(ECO_BASE)/final.def --expect $(ECO_MAP) --out $(ECO_WORK)/patch \
		| tee $(ECO_WORK)/eco_patch.log
	cp $(ECO_WORK)/patch/edits.tsv $(ECO_EDITS)

eco-layout: eco-patch
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) spare-eco

# Run in the changed block's own build folder. Its placement, spare list and slice slots are the
# base's, since no cell moves.
spare-eco:
	mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	$(call run_layout,flow/spare_eco.tcl,$(LOG_DIR)/5_4_spare_eco.log,\
		ECO_BASE=$(ECO_BASE) ECO_EDITS=$(BUILD_DIR)/eco/edits.tsv FUNC_SDC=$(FUNC_SDC) PNR_SETTINGS=$(PNR_SETTINGS)) \
		|| { grep -E '^(Error|\[ERROR)' $(LOG_DIR)/5_4_spare_eco.log; exit 1; }
	grep '^spare eco:' $(BUILD_DIR)/reports/5_4_spare_eco.rpt
	cp $(ECO_BASE)/spares.tsv $(ECO_BASE)/slices.tsv $(ECO_BASE)/3_4_place_dp.def $(BUILD_DIR)/

# Finish, GDS and views of the changed block, by the full flow's own rules, and its chains traced
# again. The spare and slot lists are the base's, and -o keeps make from planning them again.
eco-finish: eco-layout
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) ECO_DB=$(SPARE_ECO_DB) FINISH_INPUT=$(SPARE_ECO_DB) \
		-o $(ECO_BUILD)/spares.tsv -o $(ECO_BUILD)/slices.tsv -o $(ECO_BUILD)/3_4_place_dp.def gds views
	$(PYTHON) scripts/scan_chains.py --def $(ECO_BUILD)/final.def --settings $(PNR_SETTINGS) \
		--out $(ECO_WORK)/scan_chains.tsv --list $(ECO_CHAIN_LIST)

# The sign-off's crossing entries name spare flops, which the change picks: each register of the
# change that a crossing starts from must be named there by its spare
ECO_CROSSING ?= u_cdc.status_hold_flags_q[4]
ECO_SIGNOFF  ?= signoff/tpe_eco.toml

metal-eco: eco-finish
	@for register in $(ECO_CROSSING); do \
		spare=$$(awk -F'\t' -v name="$$register" '$$1 == name { print $$4 }' $(ECO_WORK)/patch/register_map.tsv); \
		test -n "$$spare" || { echo "metal-eco: FAIL $$register is not in the register map"; exit 1; }; \
		grep -q "\"$$spare\"" $(ECO_SIGNOFF) \
			|| { echo "metal-eco: FAIL $$register is $$spare, which no crossing of $(ECO_SIGNOFF) names"; exit 1; }; \
		echo "metal-eco: $$register is $$spare, named in $(ECO_SIGNOFF)"; \
	done
	@echo "metal-eco: $(ECO_BUILD) holds the base of $(ECO_RELEASE) with the change of $(ECO_NEW_RTL)"

# Small hand-made cases: a good patch, a spare that the list names and the netlist lacks, a change
# that needs more flops than the list has, a base with no chain link for a new flop, and a base that
# differs from its record
ECO_CASES     := tests/cases/eco
ECO_CASES_DIR := $(BUILD_DIR)/eco_cases
ECO_CASE_ARGS := --base-synth $(ECO_CASES)/base/1_synth.v --base-final $(ECO_CASES)/base/final.v \
	--new-synth $(ECO_CASES)/new_synth.v $(addprefix --liberty ,$(EQUIV_LIBS)) --def $(ECO_CASES)/base/final.def \
	--expect $(ECO_CASES)/tiny.map

eco-cases:
	rm -rf $(ECO_CASES_DIR)
	mkdir -p $(ECO_CASES_DIR)
	$(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/base/spares.tsv \
		--out $(ECO_CASES_DIR)/good > $(ECO_CASES_DIR)/good.txt
	tail -n 1 $(ECO_CASES_DIR)/good.txt | grep -qx "eco patch: PASS"
	! $(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/spares_missing.tsv \
		--out $(ECO_CASES_DIR)/missing > $(ECO_CASES_DIR)/missing.txt
	grep -qx "eco patch: FAIL spare missing: spare_c00_nand2_9" $(ECO_CASES_DIR)/missing.txt
	! $(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/spares_short.tsv \
		--out $(ECO_CASES_DIR)/short > $(ECO_CASES_DIR)/short.txt
	grep -qx "eco patch: FAIL needs 1 flop spares, 0 free" $(ECO_CASES_DIR)/short.txt
	! $(PYTHON) scripts/eco_patch.py $(subst $(ECO_CASES)/base/final.v,$(ECO_CASES)/unchained_final.v,$(ECO_CASE_ARGS)) \
		--spares $(ECO_CASES)/base/spares.tsv --out $(ECO_CASES_DIR)/unchained > $(ECO_CASES_DIR)/unchained.txt
	grep -qx "eco patch: FAIL no chain link between two flops of one leaf clock net of clk for r1_q" \
		$(ECO_CASES_DIR)/unchained.txt
	$(PYTHON) scripts/eco_base.py check --base $(ECO_CASES)/base --record $(ECO_CASES)/released.sha256 \
		> $(ECO_CASES_DIR)/base_good.txt
	! $(PYTHON) scripts/eco_base.py check --base $(ECO_CASES)/fake_base --record $(ECO_CASES)/released.sha256 \
		> $(ECO_CASES_DIR)/base_fake.txt
	grep -q "eco base: FAIL $(ECO_CASES)/fake_base is not the released base" $(ECO_CASES_DIR)/base_fake.txt
	@echo "eco cases: PASS"

# Worst setup and hold through the used spares, at each corner in a session of its own
ECO_PATH_CORNERS := slow fast

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_WORK)
	for corner in $(ECO_PATH_CORNERS); do \
		BUILD_DIR=$(ECO_BUILD) ECO_CORNER=$$corner ECO_SPARES=$(ECO_BUILD)/views/spares.tsv FUNC_SDC=$(FUNC_SDC) \
			$(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl \
			> $(ECO_WORK)/eco_paths_$$corner.log 2>&1; status=$$?; \
		grep '^eco paths' $(ECO_WORK)/eco_paths_$$corner.log; \
		test $$status -eq 0 || exit 1; \
		! grep -q '^eco paths: FAIL' $(ECO_WORK)/eco_paths_$$corner.log || exit 1; \
	done
