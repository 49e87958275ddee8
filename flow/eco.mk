# Metal-only ECO on the released base: the changed RTL is synthesised again, the logic that differs
# is mapped onto the base's spare cells, and only the touched nets are routed again. The base is the
# release build in $(ECO_BASE), held to the digests recorded at the release.

comma := ,

ECO_PATCH  ?= tests/eco/row_seen.patch
ECO_MAP    ?= tests/eco/row_seen.map
ECO_BASE   ?= $(BUILD_DIR)
ECO_DIR    ?= build/eco
ECO_RECORD ?= eco/base.sha256
ECO_BUILD  := $(ECO_DIR)/tpe
ECO_SOURCE := $(ECO_DIR)/source
ECO_RTL    := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_EDITS  := $(ECO_BUILD)/eco/edits.tsv
SPARE_ECO_DB := $(ECO_BUILD)/5_4_spare_eco.odb

.PHONY: metal-eco eco-signoff eco-base eco-record eco-synth eco-patch eco-layout spare-eco eco-finish eco-cases

eco-base:
	$(PYTHON) scripts/eco_base.py check --base $(ECO_BASE) --record $(ECO_RECORD)

# Run once on the release build, and commit the record with the release
eco-record:
	$(PYTHON) scripts/eco_base.py record --base $(ECO_BASE) --record $(ECO_RECORD)

# The change is applied to a copy of the sources, never to rtl/
eco-synth: eco-base
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" synth

eco-patch: eco-synth
	rm -rf $(ECO_BUILD)/eco
	$(PYTHON) scripts/eco_patch.py --base-synth $(ECO_BASE)/1_synth.v --base-final $(ECO_BASE)/final.v \
		--new-synth $(ECO_BUILD)/1_synth.v $(addprefix --liberty ,$(EQUIV_LIBS)) \
		--spares $(ECO_BASE)/spares.tsv --def $(ECO_BASE)/final.def --expect $(ECO_MAP) --out $(ECO_BUILD)/eco \
		| tee $(ECO_DIR)/eco_patch.log

eco-layout: eco-patch
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) spare-eco

# Run in the changed block's own build folder
spare-eco:
	mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	$(call run_layout,flow/spare_eco.tcl,$(LOG_DIR)/5_4_spare_eco.log,\
		ECO_BASE=$(ECO_BASE) ECO_EDITS=$(BUILD_DIR)/eco/edits.tsv FUNC_SDC=$(FUNC_SDC) PNR_SETTINGS=$(PNR_SETTINGS)) \
		|| { grep -E '^(Error|\[ERROR)' $(LOG_DIR)/5_4_spare_eco.log; exit 1; }
	grep '^spare eco:' $(BUILD_DIR)/reports/5_4_spare_eco.rpt
	cp $(ECO_BASE)/spares.tsv $(ECO_BASE)/slices.tsv $(BUILD_DIR)/

# Finish, GDS and views of the changed block, by the full flow's own rules. The spare and slot lists
# are the base's, and -o keeps make from planning them again.
eco-finish: eco-layout
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) ECO_DB=$(SPARE_ECO_DB) FINISH_INPUT=$(SPARE_ECO_DB) \
		-o $(ECO_BUILD)/spares.tsv -o $(ECO_BUILD)/slices.tsv gds views

# Sign-off of the changed block against the base. The bench, coverage, mutants and the rtl check
# read rtl/, which the change never reaches, so they stay out of this run.
ECO_CHECKS := frozen,equiv,slack,corners,clocks,crossings,structure,placement,electrical,routing,drc,lvs

eco-signoff:
	$(SIGNOFF) run signoff/tpe_eco.toml -D build=$(ECO_BUILD) -D base=$(ECO_BASE) --only $(ECO_CHECKS) \
		-j $(SIGNOFF_JOBS) --out $(ECO_DIR)/signoff 2>&1 | tee $(ECO_DIR)/signoff.log
	! grep -E '^(FAIL|ERROR) ' $(ECO_DIR)/signoff.log
	for check in $(subst $(comma), ,$(ECO_CHECKS)); do \
		grep -qE "^PASS +$$check " $(ECO_DIR)/signoff.log || { echo "eco sign-off: $$check did not pass"; exit 1; }; \
	done
	@echo "eco sign-off: PASS ($(ECO_CHECKS))"

metal-eco: eco-finish
	@echo "metal-eco: $(ECO_BUILD) holds the changed block; sign it off with signoff/tpe_eco.toml -D build=$(ECO_BUILD)"

# Small hand-made cases: a good patch, a spare that the list names and the netlist lacks, a change
# that needs more flops than the list has, and a base that differs from its record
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
	$(PYTHON) scripts/eco_base.py check --base $(ECO_CASES)/base --record $(ECO_CASES)/released.sha256 \
		> $(ECO_CASES_DIR)/base_good.txt
	! $(PYTHON) scripts/eco_base.py check --base $(ECO_CASES)/fake_base --record $(ECO_CASES)/released.sha256 \
		> $(ECO_CASES_DIR)/base_fake.txt
	grep -q "eco base: FAIL $(ECO_CASES)/fake_base is not the released base" $(ECO_CASES_DIR)/base_fake.txt
	@echo "eco cases: PASS"
