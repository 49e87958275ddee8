# Layout stages of tpe, floorplan through detailed placement

include tools/pnr_tools.mk

PNR_SETTINGS ?= flow/settings.tcl
PNR_COMMON   := $(sort $(PNR_SETTINGS) flow/settings.tcl) flow/tclsettings.py
TIMING_FILES := flow/timing_setup.tcl flow/place_report.tcl $(SDC_FILES)
LAYOUT_ENV   := NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PNR_SETTINGS=$(PNR_SETTINGS)

FLOORPLAN_DB    := $(BUILD_DIR)/2_1_floorplan.odb
PDN_DB          := $(BUILD_DIR)/2_2_pdn.odb
SCAN_DB         := $(BUILD_DIR)/2_3_scan.odb
SLICES_DB       := $(BUILD_DIR)/3_1_slices.odb
GLOBAL_PLACE_DB := $(BUILD_DIR)/3_2_place_gp.odb
STITCH_DB       := $(BUILD_DIR)/3_3_scan_stitch.odb
DETAIL_PLACE_DB := $(BUILD_DIR)/3_4_place_dp.odb
PLACED_DEF      := $(BUILD_DIR)/3_4_place_dp.def
PLACED_NETLIST  := $(BUILD_DIR)/3_4_place_dp.v
PLACED_PICTURE  := $(BUILD_DIR)/placed.png
FLOORPLAN_PLAN  := $(BUILD_DIR)/floorplan/plan.tcl
SLICE_SLOTS     := $(BUILD_DIR)/slices.tsv
SCAN_CHAINS     := $(BUILD_DIR)/scan_chains.tsv

# One layout stage: $(1) name, $(2) files it writes (its database and DEF first), $(3) script,
# $(4) files it reads
define layout_stage
$(STAMP_DIR)/$(1).stamp: FORCE | $(4)
	@$(PYTHON) flow/stamp.py $$@ --files $(4) $(3) $(PNR_COMMON) --settings "TOOL=$(LAYOUT_TOOL_VERSION)"

$(2) &: $(STAMP_DIR)/$(1).stamp
	mkdir -p $(BUILD_DIR)/reports
	$$(call run_layout,$(3),$(LOG_DIR)/$(1).log,$(LAYOUT_ENV))

endef

stage_files = $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def

$(eval $(call layout_stage,2_1_floorplan,$(call stage_files,2_1_floorplan) $(FLOORPLAN_PLAN),\
	flow/floorplan.tcl,$(SYNTH_NETLIST) flow/floorplan.py $(FROZEN_PLAN)))

# The base of release 1.2, whose outline, SRAM places, pins and pin order every part keeps: rebuilt
# from its commit and held to its recorded digests. signoff/tpe.toml holds the 1066.7 MHz part to its
# final DEF, and the grade's frozen plan was taken from it.
.PHONY: frozen-base frozen-plan
PLAN_BASE_SOURCE := build/base_1_2/src
frozen-base:
	$(MAKE) --no-print-directory eco-base-build GRADE=1066 ECO_RELEASE=464c9ce ECO_BASE_SOURCE=$(PLAN_BASE_SOURCE) \
		ECO_BASE=$(PLAN_BASE_SOURCE)/build/tpe ECO_BASE_TARGETS="gds views" ECO_RECORD=eco/base.sha256

# Outline, SRAMs, regions and pins of that base, which the 1200 MHz grade keeps so that it drops into
# the same slot: the base's own plan, with a line that says so
frozen-plan: frozen-base
	$(PYTHON) -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
		note = "make frozen-plan: the plan that flow/floorplan.py of 464c9ce made for the base of release 1.2, whose outline, SRAMs and pins every part keeps"; \
		print(json.dumps(dict({"generated_by": note}, **plan), indent=1))' $(PLAN_BASE_SOURCE)/build/tpe/floorplan/plan.json > flow/plan_release_1_2.json

$(eval $(call layout_stage,2_2_pdn,$(call stage_files,2_2_pdn),flow/pdn.tcl,$(FLOORPLAN_DB) $(FLOORPLAN_PLAN)))
$(eval $(call layout_stage,2_3_scan,$(call stage_files,2_3_scan),flow/scan_swap.tcl,$(PDN_DB)))
$(eval $(call layout_stage,3_1_slices,$(call stage_files,3_1_slices) $(SLICE_SLOTS),\
	flow/slices.tcl,$(SCAN_DB) $(FLOORPLAN_PLAN)))
$(eval $(call layout_stage,3_2_place_gp,$(call stage_files,3_2_place_gp),\
	flow/place_gp.tcl,$(SLICES_DB) $(TIMING_FILES)))
$(eval $(call layout_stage,3_3_scan_stitch,$(call stage_files,3_3_scan_stitch) $(SCAN_CHAINS),\
	flow/scan_stitch.tcl,$(GLOBAL_PLACE_DB) $(TIMING_FILES)))
# Spare clusters, planned on the global placement and placed with the detailed placement
SPARE_LIST := $(BUILD_DIR)/spares.tsv
SPARE_PREFIX = $(shell sed -n 's/^set spare_prefix //p' $(sort flow/settings.tcl $(PNR_SETTINGS)) | tail -n 1)

$(STAMP_DIR)/spares.stamp: FORCE | $(STITCH_DB)
	@$(PYTHON) flow/stamp.py $@ --files $(BUILD_DIR)/3_3_scan_stitch.def $(SLICE_SLOTS) scripts/spares.py \
		scripts/layout_def.py $(PNR_COMMON)

$(SPARE_LIST): $(STAMP_DIR)/spares.stamp
	mkdir -p $(LOG_DIR)
	$(PYTHON) scripts/spares.py plan --def $(BUILD_DIR)/3_3_scan_stitch.def --slots $(SLICE_SLOTS) \
		--settings $(PNR_SETTINGS) --out $@.tmp | tee $(LOG_DIR)/spares_plan.log
	mv $@.tmp $@

$(eval $(call layout_stage,3_4_place_dp,$(call stage_files,3_4_place_dp) $(PLACED_NETLIST),\
	flow/place_dp.tcl,$(STITCH_DB) $(SLICE_SLOTS) $(SPARE_LIST) $(TIMING_FILES)))

DENSITY_PICTURES := $(BUILD_DIR)/reports/3_2_place_gp_density.png $(BUILD_DIR)/reports/3_4_place_dp_density.png

$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	$(call run_picture,$(PLACED_DEF),$@,$(LOG_DIR)/placed_picture.log)

$(BUILD_DIR)/reports/%_density.png: $(BUILD_DIR)/%.def flow/picture.tcl
	$(call run_picture,$<,$@,$(LOG_DIR)/$*_density_picture.log,PICTURE_DENSITY=1)

# Spare clusters against their plan, their share of the cells and their reach
SPARE_CHECK := $(BUILD_DIR)/reports/check_spares.rpt

$(SPARE_CHECK): $(PLACED_DEF) $(SPARE_LIST) $(PNR_COMMON) scripts/spares.py
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) scripts/spares.py check --def $(PLACED_DEF) --spares $(SPARE_LIST) --settings $(PNR_SETTINGS) \
		| tee $@.tmp
	mv $@.tmp $@

# Floorplan and scan targets held against the placed design
FLOORPLAN_CHECK := $(BUILD_DIR)/reports/check_floorplan.rpt

$(FLOORPLAN_CHECK): $(PLACED_DEF) $(PNR_COMMON) flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --settings $(PNR_SETTINGS) | tee $@.tmp
	mv $@.tmp $@

# The check must fail on the hand-made bad case, with each fault that the case was made for
FLOORPLAN_CASES := tests/cases/check_floorplan

check-floorplan-cases:
	mkdir -p $(BUILD_DIR)/reports
	! $(PYTHON) flow/check_floorplan.py --def $(FLOORPLAN_CASES)/bad_placed.def --settings flow/settings.tcl \
		> $(BUILD_DIR)/reports/check_floorplan_bad.txt
	while read -r fault; do \
		grep -qF -- "$$fault" $(BUILD_DIR)/reports/check_floorplan_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_CASES)/bad_placed.faults
	! $(PYTHON) flow/check_floorplan.py --def $(FLOORPLAN_CASES)/bad_placed.def \
		--settings $(FLOORPLAN_CASES)/bad_settings.tcl \
		> $(BUILD_DIR)/reports/check_floorplan_bad_settings.txt
	grep -qF "route_signal_max is M9, above M7" $(BUILD_DIR)/reports/check_floorplan_bad_settings.txt
	@echo "check_floorplan failed on both bad cases, as it should"

.PHONY: floorplan place-pictures check-floorplan check-floorplan-cases check-spares
floorplan: $(FLOORPLAN_DB)
place-pictures: $(PLACED_PICTURE) $(DENSITY_PICTURES)
check-floorplan: $(FLOORPLAN_CHECK)
check-spares: $(SPARE_CHECK)
