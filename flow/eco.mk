# Metal-only change: a released base with the change of rtl/ since its release, made in metal and vias
# alone. The base is rebuilt from its own commit in a folder of its own and held to the digests
# recorded at its release. The change is what differs between the base's RTL and rtl/: the new RTL is
# synthesised, the logic that differs is mapped onto the base's spare cells, and only the touched nets
# are routed again. The changed block is written to $(BUILD_DIR), where the sign-off and our checks
# find it.
#
# Release 1.6 is an all-layer build of both parts, so nothing is made in metal: make signoff and make
# release do not run these rules. They serve the next metal-only change, on the base of 1.6 of each
# part (eco/base_1_6.sha256, eco/grade_1_6.sha256), and the metal-only trials, which give them a
# finished build of their own. A change names the commit of its base (ECO_RELEASE), the map of what
# it changes (ECO_MAP) and the sign-off configuration of the changed block (ECO_SIGNOFF); releases 1.3
# to 1.5 keep their own settings at their commits.

comma := ,

ECO_RELEASE     ?=
ECO_MAP         ?=
ECO_SIGNOFF     ?=
ifeq ($(GRADE),1200)
ECO_BASE_SOURCE ?= build/base_1200/src
ECO_BASE        ?= $(ECO_BASE_SOURCE)/build/tpe_1200
ECO_BASE_TARGETS ?= GRADE=1200 gds views
ECO_RECORD      ?= eco/grade_1_6.sha256
else
ECO_BASE_SOURCE ?= build/base/src
ECO_BASE        ?= $(ECO_BASE_SOURCE)/build/tpe
ECO_BASE_TARGETS ?= gds views
ECO_RECORD      ?= eco/base_1_6.sha256
endif
# A base that carries an earlier change gives its register map (ECO_PRIOR_MAP), route guides from
# its own base (ECO_GUIDE), and the registers whose spare flops its crossings name (ECO_CROSSING)
ECO_PRIOR_MAP   ?=
ECO_GUIDE       ?=
ECO_CROSSING    ?=
# What makes the base and the RTL that it was built from. A trial sets them to a finished build of
# its own and the rtl/ of the work tree.
ECO_BASE_STEP   ?= eco-base-build
ECO_BASE_RTL    ?= $(ECO_BASE_SOURCE)/rtl
ECO_BASE_NAME   ?= $(ECO_RELEASE)
ECO_NEW_RTL     ?= rtl
ECO_BUILD       ?= $(BUILD_DIR)
ECO_WORK        := $(ECO_BUILD)/eco
ECO_EDITS       := $(ECO_WORK)/edits.tsv
SPARE_ECO_DB    := $(ECO_BUILD)/5_4_spare_eco.odb
ECO_CHAIN_LIST  := $(ECO_BUILD)/scan_chains_eco.tsv
# The spare routes set the timing of a change. The patch moves and swaps the used spares after the
# nearest-first layout, which leaves long joins, and puts a spare buffer on each tap of a base net
# with less than ECO_TAP_SLACK ps of setup slack at SS, since the new wires slowed such a net by up
# to 140 ps in a trial at the grade. The slack comes from the base's own timing. Release 1.6 takes
# this on the 1066.7 MHz part too: without it, the drain trial on a first base of 1.6 joined a drain
# register to a spare flop of a grid cluster at the west end (c01) and missed setup by 177 ps.
ECO_BASE_SLACK := $(ECO_WORK)/base_slack.tsv
ECO_TAP_SLACK  ?= 150
ECO_PATCH_OPTIONS ?= --swaps --base-slack $(ECO_BASE_SLACK) --tap-slack $(ECO_TAP_SLACK)
ECO_PATCH_INPUTS  := eco-base-slack
ECO_PATCH_OPTIONS += $(if $(ECO_PRIOR_MAP),--prior-map $(ECO_PRIOR_MAP))

# The base's digests were recorded from a build at four threads, and a run repeats exactly only at
# the same count
ECO_BASE_THREADS := 4

.PHONY: metal-eco eco-base-build eco-base eco-record eco-change eco-synth eco-base-slack eco-patch eco-layout \
	spare-eco eco-finish eco-cases

# Sources of the base from its commit, built by its own makefile without our make flags or the finish
# stage's input, which our makefile exports for its own build folder. A base that is itself a changed
# block (the block of record of 1.5) takes its own base from this repository, so the sources see its
# git folder.
eco-base-build:
	@test -n "$(ECO_RELEASE)" || { echo "eco base: FAIL ECO_RELEASE names no commit of a released base"; exit 1; }
	@commit=$$(git rev-parse --verify "$(ECO_RELEASE)^{commit}") || { echo "eco base: FAIL no commit $(ECO_RELEASE)"; exit 1; }; \
	if [ "$$(cat $(ECO_BASE_SOURCE)/.commit 2>/dev/null)" != "$$commit" ]; then \
		rm -rf $(ECO_BASE_SOURCE); mkdir -p $(ECO_BASE_SOURCE); \
		git archive "$$commit" | tar -x -C $(ECO_BASE_SOURCE); \
		echo "$$commit" > $(ECO_BASE_SOURCE)/.commit; \
		echo "eco base: sources of $$commit in $(ECO_BASE_SOURCE)"; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u FINISH_INPUT GIT_DIR=$$(git rev-parse --absolute-git-dir) \
		$(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) $(ECO_BASE_TARGETS) THREADS=$(ECO_BASE_THREADS) > $(ECO_BASE_SOURCE)/../build.log 2>&1 \
		|| { tail -n 30 $(ECO_BASE_SOURCE)/../build.log; exit 1; }
	$(MAKE) --no-print-directory eco-base

eco-base:
	$(PYTHON) scripts/eco_base.py check --base $(ECO_BASE) --record $(ECO_RECORD)

# Run once on the release build, and commit the record with the release
eco-record:
	$(PYTHON) scripts/eco_base.py record --base $(ECO_BASE) --record $(ECO_RECORD)

# The change as the difference of the RTL, kept with the changed block
eco-change: $(ECO_BASE_STEP)
	mkdir -p $(ECO_WORK)
	status=0; diff -ru $(ECO_BASE_RTL) $(ECO_NEW_RTL) > $(ECO_WORK)/rtl.diff || status=$$?; \
		test $$status -le 1 || { echo "eco change: FAIL diff stopped with $$status"; exit 1; }
	@echo "eco change: $$(grep -c '^diff ' $(ECO_WORK)/rtl.diff) files of the RTL differ from $(ECO_BASE_NAME)," \
		"$$(grep -c '^+[^+]' $(ECO_WORK)/rtl.diff) lines added, $$(grep -c '^-[^-]' $(ECO_WORK)/rtl.diff) removed"

eco-synth: eco-change
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(patsubst rtl/%,$(ECO_NEW_RTL)/%,$(RTL_FILES))" synth

eco-base-slack:
	mkdir -p $(ECO_WORK)
	BUILD_DIR=$(ECO_BASE) ECO_CORNER=slow ECO_SLACK=$(ECO_BASE_SLACK) FUNC_SDC=$(FUNC_SDC) \
		$(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl > $(ECO_WORK)/base_slack.log 2>&1 \
		|| { grep -E '^(eco paths|Error)' $(ECO_WORK)/base_slack.log; exit 1; }
	grep '^eco paths' $(ECO_WORK)/base_slack.log

eco-patch: eco-synth $(ECO_PATCH_INPUTS)
	@test -n "$(ECO_MAP)" || { echo "eco patch: FAIL ECO_MAP names no map of the change"; exit 1; }
	rm -rf $(ECO_WORK)/patch
	$(PYTHON) scripts/eco_patch.py --base-synth $(ECO_BASE)/1_synth.v --base-final $(ECO_BASE)/final.v \
		--new-synth $(ECO_BUILD)/1_synth.v $(addprefix --liberty ,$(EQUIV_LIBS)) \
		--spares $(ECO_BASE)/spares.tsv --def $(ECO_BASE)/final.def --expect $(ECO_MAP) --out $(ECO_WORK)/patch \
		$(ECO_PATCH_OPTIONS) | tee $(ECO_WORK)/eco_patch.log
	cp $(ECO_WORK)/patch/edits.tsv $(ECO_EDITS)

eco-layout: eco-patch
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) spare-eco

# Run in the changed block's own build folder. Its placement, spare list and slice slots are the
# base's, since no cell moves.
spare-eco:
	mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	$(call run_layout,flow/spare_eco.tcl,$(LOG_DIR)/5_4_spare_eco.log,\
		ECO_BASE=$(ECO_BASE) ECO_EDITS=$(BUILD_DIR)/eco/edits.tsv FUNC_SDC=$(FUNC_SDC) PNR_SETTINGS=$(PNR_SETTINGS) \
		$(if $(ECO_GUIDE),ECO_GUIDE=$(ECO_GUIDE))) \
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

metal-eco: eco-finish
	@test -n "$(ECO_SIGNOFF)" || { echo "metal-eco: FAIL ECO_SIGNOFF names no sign-off configuration"; exit 1; }
	@for register in $(ECO_CROSSING); do \
		spare=$$(awk -F'\t' -v name="$$register" '$$1 == name { print $$4 }' $(ECO_WORK)/patch/register_map.tsv); \
		test -n "$$spare" || { echo "metal-eco: FAIL $$register is not in the register map"; exit 1; }; \
		grep -q "\"$$spare\"" $(ECO_SIGNOFF) \
			|| { echo "metal-eco: FAIL $$register is $$spare, which no crossing of $(ECO_SIGNOFF) names"; exit 1; }; \
		echo "metal-eco: $$register is $$spare, named in $(ECO_SIGNOFF)"; \
	done
	@echo "metal-eco: $(ECO_BUILD) holds the base of $(ECO_RELEASE) with the change of $(ECO_NEW_RTL)"

# Small hand-made cases: a good patch, a spare that the list names and the netlist lacks, a change
# that needs more flops than the list has, a base with no chain link for a new flop, an earlier
# change whose flop is a free spare or has no storage in its report, a base that
# differs from its record, the grade's patch with a slack list and with one that lacks a tapped
# net, a trial base and a slack list without their inputs, and trial verdicts that pass, miss the
# hold margin, miss the block's clock and lack a summary line
ECO_CASES       := tests/cases/eco
ECO_TRIAL_CASES := $(ECO_CASES)/trials
ECO_CASES_DIR   := $(BUILD_DIR)/eco_cases
ECO_CASE_ARGS   := --base-synth $(ECO_CASES)/base/1_synth.v --base-final $(ECO_CASES)/base/final.v \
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
	! $(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/base/spares.tsv \
		--prior-map $(ECO_CASES)/prior_free/register_map.tsv --out $(ECO_CASES_DIR)/prior_free > $(ECO_CASES_DIR)/prior_free.txt
	grep -qx "eco patch: FAIL spare_c00_flop_0 of the earlier change is not a used spare flop of the base" \
		$(ECO_CASES_DIR)/prior_free.txt
	! $(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/base/spares.tsv \
		--prior-map $(ECO_CASES)/prior_unstored/register_map.tsv --out $(ECO_CASES_DIR)/prior_unstored \
		> $(ECO_CASES_DIR)/prior_unstored.txt
	grep -qx "eco patch: FAIL $(ECO_CASES)/prior_unstored/report.txt gives no storage for spare_c00_flop_0" \
		$(ECO_CASES_DIR)/prior_unstored.txt
	$(PYTHON) scripts/eco_base.py check --base $(ECO_CASES)/base --record $(ECO_CASES)/released.sha256 \
		> $(ECO_CASES_DIR)/base_good.txt
	! $(PYTHON) scripts/eco_base.py check --base $(ECO_CASES)/fake_base --record $(ECO_CASES)/released.sha256 \
		> $(ECO_CASES_DIR)/base_fake.txt
	grep -q "eco base: FAIL $(ECO_CASES)/fake_base is not the released base" $(ECO_CASES_DIR)/base_fake.txt
	$(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/base/spares.tsv --swaps \
		--base-slack $(ECO_CASES)/base_slack.tsv --out $(ECO_CASES_DIR)/timed > $(ECO_CASES_DIR)/timed.txt
	grep -qx "taps on base nets under 150 ps of setup slack: 1, 0 of them through a spare buffer" \
		$(ECO_CASES_DIR)/timed.txt
	tail -n 1 $(ECO_CASES_DIR)/timed.txt | grep -qx "eco patch: PASS"
	! $(PYTHON) scripts/eco_patch.py $(ECO_CASE_ARGS) --spares $(ECO_CASES)/base/spares.tsv --swaps \
		--base-slack $(ECO_CASES)/base_slack_short.tsv --out $(ECO_CASES_DIR)/untimed > $(ECO_CASES_DIR)/untimed.txt
	grep -qx "eco patch: FAIL base net _02_ is not in the slack list" $(ECO_CASES_DIR)/untimed.txt
	$(MAKE) --no-print-directory eco-trial-base ECO_BASE=$(ECO_CASES)/base > $(ECO_CASES_DIR)/trial_base.txt 2>&1 \
		&& exit 1 || true
	grep -qx "eco trial: FAIL the base $(ECO_CASES)/base has no final.odb" $(ECO_CASES_DIR)/trial_base.txt
	BUILD_DIR=$(ECO_CASES)/base ECO_CORNER=slow ECO_SLACK=$(ECO_CASES_DIR)/base_slack.tsv FUNC_SDC=$(FUNC_SDC) \
		$(STA) -no_init -no_splash -exit scripts/eco_paths.tcl > $(ECO_CASES_DIR)/base_slack.txt 2>&1 && exit 1 || true
	grep -qx "eco paths: FAIL cannot read $(ECO_CASES)/base/final_slow.spef" $(ECO_CASES_DIR)/base_slack.txt
	$(call eco_trial_verdict,good,$(ECO_TRIAL_CASES)/slow.log,$(ECO_TRIAL_CASES)/fast.log,$(ECO_TRIAL_CASES)/eco_patch.log,$(ECO_TRIAL_CASES)/5_4_spare_eco.rpt,$(ECO_TRIAL_CASES)/spares.txt) \
		> $(ECO_CASES_DIR)/trial_good.txt
	grep -q "^eco trial good: PASS setup +61.2 ps at SS" $(ECO_CASES_DIR)/trial_good.txt
	$(call eco_trial_verdict,short_hold,$(ECO_TRIAL_CASES)/slow.log,$(ECO_TRIAL_CASES)/fast_short_hold.log,$(ECO_TRIAL_CASES)/eco_patch.log,$(ECO_TRIAL_CASES)/5_4_spare_eco.rpt,$(ECO_TRIAL_CASES)/spares.txt) \
		> $(ECO_CASES_DIR)/trial_short_hold.txt
	grep -q "^eco trial short_hold: FAIL .* +7.9 ps at FF" $(ECO_CASES_DIR)/trial_short_hold.txt
	$(call eco_trial_verdict,block,$(ECO_TRIAL_CASES)/slow_block.log,$(ECO_TRIAL_CASES)/fast.log,$(ECO_TRIAL_CASES)/eco_patch.log,$(ECO_TRIAL_CASES)/5_4_spare_eco.rpt,$(ECO_TRIAL_CASES)/spares.txt) \
		> $(ECO_CASES_DIR)/trial_block.txt
	grep -q "^eco trial block: FAIL .* block setup -15.0 ps at SS" $(ECO_CASES_DIR)/trial_block.txt
	$(call eco_trial_verdict,unparsed,$(ECO_TRIAL_CASES)/slow.log,$(ECO_TRIAL_CASES)/fast_unparsed.log,$(ECO_TRIAL_CASES)/eco_patch.log,$(ECO_TRIAL_CASES)/5_4_spare_eco.rpt,$(ECO_TRIAL_CASES)/spares.txt) \
		> $(ECO_CASES_DIR)/trial_unparsed.txt
	grep -qx "eco trial unparsed: FAIL no timing summary at both corners" $(ECO_CASES_DIR)/trial_unparsed.txt
	$(call eco_trial_verdict,far,$(ECO_TRIAL_CASES)/slow.log,$(ECO_TRIAL_CASES)/fast.log,$(ECO_TRIAL_CASES)/eco_patch.log,$(ECO_TRIAL_CASES)/5_4_spare_eco.rpt,$(ECO_TRIAL_CASES)/spares_far.txt) \
		> $(ECO_CASES_DIR)/trial_far.txt
	grep -q "^eco trial far: FAIL .* farthest row site from a free spare flop 37.95 um (at most 30.0)" $(ECO_CASES_DIR)/trial_far.txt
	$(call eco_trial_verdict,unreached,$(ECO_TRIAL_CASES)/slow.log,$(ECO_TRIAL_CASES)/fast.log,$(ECO_TRIAL_CASES)/eco_patch.log,$(ECO_TRIAL_CASES)/5_4_spare_eco.rpt,$(ECO_TRIAL_CASES)/spares_unused.txt) \
		> $(ECO_CASES_DIR)/trial_unreached.txt
	grep -qx "eco trial unreached: FAIL no distance to a free spare flop" $(ECO_CASES_DIR)/trial_unreached.txt
	$(MAKE) --no-print-directory eco-trials-judge ECO_TRIAL_DIR=$(ECO_TRIAL_CASES)/judge_missed ECO_TRIALS="row_seen drain_under" \
		> $(ECO_CASES_DIR)/judge_missed.txt
	grep -qx "target missed: eco trial drain_under: FAIL setup +12.8 ps at SS (at least +30.0)" $(ECO_CASES_DIR)/judge_missed.txt
	$(MAKE) --no-print-directory eco-trials-judge ECO_TRIAL_DIR=$(ECO_TRIAL_CASES)/judge_stopped ECO_TRIALS="row_seen drain_under" \
		> $(ECO_CASES_DIR)/judge_stopped.txt 2>&1 && exit 1 || true
	grep -qx "eco trials: FAIL a trial gave no figures" $(ECO_CASES_DIR)/judge_stopped.txt
	@echo "eco cases: PASS"

# Worst setup and hold through the used spares, at each corner in a session of its own. On a base
# that carries an earlier change, through the spares of this change alone.
ECO_PATH_CORNERS := slow fast

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_WORK)
	for corner in $(ECO_PATH_CORNERS); do \
		BUILD_DIR=$(ECO_BUILD) ECO_CORNER=$$corner ECO_SPARES=$(ECO_BUILD)/views/spares.tsv FUNC_SDC=$(FUNC_SDC) \
			$(if $(ECO_PRIOR_MAP),ECO_CHANGE_SPARES=$(ECO_WORK)/patch/spares_used.tsv) \
			$(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl \
			> $(ECO_WORK)/eco_paths_$$corner.log 2>&1; status=$$?; \
		grep '^eco paths' $(ECO_WORK)/eco_paths_$$corner.log; \
		test $$status -eq 0 || exit 1; \
		! grep -q '^eco paths: FAIL' $(ECO_WORK)/eco_paths_$$corner.log || exit 1; \
	done

# Metal-only trials on a finished build of the part, which is their base as it stands: each trial
# change of tests/eco goes into a copy of rtl/, and the changed block is built in a folder of its
# own beside the copy by the stages above. A trial passes where every path through its new cells
# keeps the setup margin in func at SS and the hold margin at SS and FF. One verdict line per trial.
ECO_TRIAL_BASE  ?= $(BUILD_DIR)
ECO_TRIAL_DIR   ?= $(ECO_TRIAL_BASE)_trials
ECO_TRIALS      ?= row_seen drain_under
# The part's setup goal (+30 ps at 937.5 ps, +25 ps at 833.3 ps) and the hold goal, through the new cells
ifeq ($(GRADE),1200)
ECO_TRIAL_SETUP ?= 25.0
else
ECO_TRIAL_SETUP ?= 30.0
endif
ECO_TRIAL_HOLD  ?= 8.0
ECO_TRIAL_FILES := final.odb final.def final.v final_slow.spef 1_synth.v 5_1_route_global.guide spares.tsv \
	slices.tsv 3_4_place_dp.def views/spares.tsv

.PHONY: eco-trials eco-trial eco-trial-base

eco-trial-base:
	@for file in $(ECO_TRIAL_FILES); do \
		test -s $(ECO_BASE)/$$file || { echo "eco trial: FAIL the base $(ECO_BASE) has no $$file"; exit 1; }; \
	done
	@! test -e $(ECO_BASE)/5_4_spare_eco.odb \
		|| { echo "eco trial: FAIL $(ECO_BASE) is a changed block, not a build of the full flow"; exit 1; }
	@echo "eco trial: base $(ECO_BASE)"

# One trial, ECO_TRIAL, from a fresh copy of rtl/
ECO_TRIAL_WORK := $(ECO_TRIAL_DIR)/$(ECO_TRIAL)
ECO_TRIAL_ARGS  = ECO_BASE=$(ECO_TRIAL_BASE) ECO_BASE_STEP=eco-trial-base ECO_BASE_RTL=rtl \
	ECO_BASE_NAME=$(ECO_TRIAL_BASE) ECO_NEW_RTL=$(ECO_TRIAL_WORK)/rtl ECO_BUILD=$(ECO_TRIAL_WORK)/block \
	ECO_MAP=tests/eco/$(ECO_TRIAL).map

eco-trial:
	test -n "$(ECO_TRIAL)" || { echo "eco trial: FAIL ECO_TRIAL names no trial"; exit 1; }
	rm -rf $(ECO_TRIAL_WORK)
	mkdir -p $(ECO_TRIAL_WORK)
	cp -r rtl $(ECO_TRIAL_WORK)/rtl
	patch -d $(ECO_TRIAL_WORK) -p1 --batch --forward --no-backup-if-mismatch -i $(abspath tests/eco/$(ECO_TRIAL).patch) \
		| tee $(ECO_TRIAL_WORK)/patch.log
	! grep -E 'FAILED|fuzz' $(ECO_TRIAL_WORK)/patch.log
	$(MAKE) --no-print-directory $(ECO_TRIAL_ARGS) eco-finish 2>&1 | tee $(ECO_TRIAL_WORK)/build.log
	$(MAKE) --no-print-directory $(ECO_TRIAL_ARGS) eco-paths 2>&1 | tee $(ECO_TRIAL_WORK)/paths.log

# Verdict of a trial: $(1) name, $(2) and $(3) its timing logs at SS and FF, $(4) its patch log,
# $(5) its spare eco report, $(6) the spare check of the changed block. Besides the margins through the
# new cells, the block must still meet its clock at SS and hold at both corners, as the taps load base
# nets, and every row site must stay within ECO_TRIAL_REACH um of a spare flop that the trial left
# free. Lines that are missing fail.
ECO_TRIAL_REACH ?= 30.0

define eco_trial_verdict
awk -v trial=$(1) -v setup=$(ECO_TRIAL_SETUP) -v hold=$(ECO_TRIAL_HOLD) -v limit=$(ECO_TRIAL_REACH) \
	-v cells="$$(grep -m 1 '^cells by kind:' $(4))" -v routed="$$(grep -m 1 -o '[0-9]* nets routed again' $(5))" \
	-v reach="$$(sed -n 's/^spares: farthest row site from a free spare flop \([0-9.]*\) um at .*/\1/p' $(6) | head -n 1)" ' \
	$$1 == "eco" && $$2 == "paths:" && $$3 == "corner" && $$5 == "setup" && $$7 == "hold" { \
		slack[$$4 " setup"] = $$6; slack[$$4 " hold"] = $$8 } \
	$$1 == "eco" && $$2 == "paths:" && $$3 == "block" && $$6 == "setup" && $$8 == "hold" { \
		block[$$5 " setup"] = $$7; block[$$5 " hold"] = $$9 } \
	END { \
		if (!("slow setup" in slack) || !("slow hold" in slack) || !("fast hold" in slack) \
			|| !("slow setup" in block) || !("slow hold" in block) || !("fast hold" in block)) { \
			print "eco trial " trial ": FAIL no timing summary at both corners"; exit } \
		if (cells == "" || routed == "") { print "eco trial " trial ": FAIL no patch or spare eco summary"; exit } \
		if (reach == "") { print "eco trial " trial ": FAIL no distance to a free spare flop"; exit } \
		pass = slack["slow setup"] >= setup && slack["slow hold"] >= hold && slack["fast hold"] >= hold \
			&& block["slow setup"] >= 0 && block["slow hold"] >= 0 && block["fast hold"] >= 0 && reach + 0 <= limit + 0; \
		printf "eco trial %s: %s setup %+.1f ps at SS (at least %+.1f), hold %+.1f ps at SS and %+.1f ps" \
			" at FF (at least %+.1f) through its new cells; block setup %+.1f ps at SS, hold %+.1f and %+.1f ps;" \
			" %s, %s; farthest row site from a free spare flop %.2f um (at most %.1f)\n", trial, pass ? "PASS" : "FAIL", \
			slack["slow setup"], setup, slack["slow hold"], slack["fast hold"], hold, block["slow setup"], \
			block["slow hold"], block["fast hold"], cells, routed, reach, limit }' \
	$(2) $(3)
endef

eco-trials:
	@rm -f $(ECO_TRIAL_DIR)/verdicts.txt; mkdir -p $(ECO_TRIAL_DIR); \
	for trial in $(ECO_TRIALS); do \
		work=$(ECO_TRIAL_DIR)/$$trial/block; \
		if $(MAKE) --no-print-directory eco-trial ECO_TRIAL=$$trial > $(ECO_TRIAL_DIR)/$$trial.log 2>&1; then \
			$(call eco_trial_verdict,$$trial,$$work/eco/eco_paths_slow.log,$$work/eco/eco_paths_fast.log,$$work/eco/eco_patch.log,$$work/reports/5_4_spare_eco.rpt,$$work/reports/measure/spares.txt); \
		else \
			echo "eco trial $$trial: FAIL the trial stopped, see $(ECO_TRIAL_DIR)/$$trial.log"; \
		fi | tee -a $(ECO_TRIAL_DIR)/verdicts.txt; \
	done; \
	echo "eco trials on $(ECO_TRIAL_BASE):"; cat $(ECO_TRIAL_DIR)/verdicts.txt; \
	test $$(grep -c '^eco trial [^ ]*: PASS ' $(ECO_TRIAL_DIR)/verdicts.txt) -eq $(words $(ECO_TRIALS))
