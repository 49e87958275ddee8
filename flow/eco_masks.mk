# Record of a metal-only ECO for the mask order: the layers whose drawn shapes differ from the base
# GDS, and the wire added on the nets that the change created or routed again. The GDS comparison
# needs a Python with the klayout module.

GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: eco-masks eco-wires eco-masks-cases

eco-masks:
	mkdir -p $(ECO_WORK)
	$(GDS_PYTHON) scripts/eco_masks.py --base $(ECO_BASE)/final.gds --changed $(ECO_BUILD)/final.gds \
		--top $(DESIGN) --out $(ECO_WORK)/eco_masks.tsv | tee $(ECO_WORK)/eco_masks.txt

eco-wires:
	mkdir -p $(ECO_WORK)
	$(PYTHON) scripts/eco_wires.py --base-def $(ECO_BASE)/final.def --def $(ECO_BUILD)/final.def \
		--out $(ECO_WORK)/eco_wires.tsv | tee $(ECO_WORK)/eco_wires.txt

# Tiny cases: the GDS of make_cases.py, written again and compared byte for byte, a change on metal
# and via only, one on poly, a layer that the kit does not map, a missing top cell, a file that is
# not GDS, and a DEF pair with its net lists and a copy cut short
ECO_MASKS_CASES     := tests/cases/eco_masks
ECO_MASKS_CASES_DIR := $(BUILD_DIR)/eco_masks_cases
ECO_MASKS_CASE_ARGS := --base $(ECO_MASKS_CASES)/base.gds --top tpe
ECO_WIRES_CASE_ARGS := --base-def $(ECO_MASKS_CASES)/base.def
ECO_WIRES_CASE_PASS := eco wires: PASS 3 nets (1 created, 2 routed again), base 4.400 um, changed 5.950 um, added +1.550 um
ECO_WIRES_CASE_SHORT := eco wires: FAIL routing differs on nets that $(ECO_MASKS_CASES)/nets_short.txt does not name: \
	spare_c00_low

eco-masks-cases:
	rm -rf $(ECO_MASKS_CASES_DIR)
	mkdir -p $(ECO_MASKS_CASES_DIR)
	$(GDS_PYTHON) $(ECO_MASKS_CASES)/make_cases.py --out $(ECO_MASKS_CASES_DIR)/generated > /dev/null
	for variant in base metal poly unmapped; do \
		cmp $(ECO_MASKS_CASES_DIR)/generated/$$variant.gds $(ECO_MASKS_CASES)/$$variant.gds || exit 1; \
	done
	$(GDS_PYTHON) scripts/eco_masks.py $(ECO_MASKS_CASE_ARGS) --changed $(ECO_MASKS_CASES)/metal.gds \
		--out $(ECO_MASKS_CASES_DIR)/metal.tsv > $(ECO_MASKS_CASES_DIR)/metal.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/metal.txt | grep -qxF "eco masks: PASS 2 metal and 2 via layers differ, no base layer"
	! $(GDS_PYTHON) scripts/eco_masks.py $(ECO_MASKS_CASE_ARGS) --changed $(ECO_MASKS_CASES)/poly.gds \
		--out $(ECO_MASKS_CASES_DIR)/poly.tsv > $(ECO_MASKS_CASES_DIR)/poly.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/poly.txt | grep -qxF "eco masks: FAIL base layer differs: 7/0 Gate drawing"
	! $(GDS_PYTHON) scripts/eco_masks.py $(ECO_MASKS_CASE_ARGS) --changed $(ECO_MASKS_CASES)/unmapped.gds \
		--out $(ECO_MASKS_CASES_DIR)/unmapped.tsv > $(ECO_MASKS_CASES_DIR)/unmapped.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/unmapped.txt | grep -qxF "eco masks: FAIL not in the layer map: 63/0"
	! $(GDS_PYTHON) scripts/eco_masks.py --base $(ECO_MASKS_CASES)/base.gds --top nosuch \
		--changed $(ECO_MASKS_CASES)/metal.gds --out $(ECO_MASKS_CASES_DIR)/top.tsv > $(ECO_MASKS_CASES_DIR)/top.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/top.txt \
		| grep -qxF "eco masks: FAIL top cell nosuch is missing in $(ECO_MASKS_CASES)/base.gds"
	! $(GDS_PYTHON) scripts/eco_masks.py $(ECO_MASKS_CASE_ARGS) --changed $(ECO_MASKS_CASES)/base.def \
		--out $(ECO_MASKS_CASES_DIR)/unread.tsv > $(ECO_MASKS_CASES_DIR)/unread.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/unread.txt \
		| grep -qxF "eco masks: FAIL cannot read $(ECO_MASKS_CASES)/base.def: not a GDS file"
	$(PYTHON) scripts/eco_wires.py $(ECO_WIRES_CASE_ARGS) --def $(ECO_MASKS_CASES)/changed.def \
		> $(ECO_MASKS_CASES_DIR)/wires_found.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/wires_found.txt | grep -qxF "$(ECO_WIRES_CASE_PASS)"
	$(PYTHON) scripts/eco_wires.py $(ECO_WIRES_CASE_ARGS) --def $(ECO_MASKS_CASES)/changed.def \
		--nets $(ECO_MASKS_CASES)/nets.txt > $(ECO_MASKS_CASES_DIR)/wires_named.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/wires_named.txt | grep -qxF "$(ECO_WIRES_CASE_PASS)"
	! $(PYTHON) scripts/eco_wires.py $(ECO_WIRES_CASE_ARGS) --def $(ECO_MASKS_CASES)/changed.def \
		--nets $(ECO_MASKS_CASES)/nets_missing.txt > $(ECO_MASKS_CASES_DIR)/wires_missing.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/wires_missing.txt \
		| grep -qxF "eco wires: FAIL net eco_net_9 is missing in $(ECO_MASKS_CASES)/changed.def"
	! $(PYTHON) scripts/eco_wires.py $(ECO_WIRES_CASE_ARGS) --def $(ECO_MASKS_CASES)/changed.def \
		--nets $(ECO_MASKS_CASES)/nets_short.txt > $(ECO_MASKS_CASES_DIR)/wires_short.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/wires_short.txt | grep -qxF "$(ECO_WIRES_CASE_SHORT)"
	head -n 32 $(ECO_MASKS_CASES)/changed.def > $(ECO_MASKS_CASES_DIR)/cut.def
	! $(PYTHON) scripts/eco_wires.py $(ECO_WIRES_CASE_ARGS) --def $(ECO_MASKS_CASES_DIR)/cut.def \
		> $(ECO_MASKS_CASES_DIR)/wires_cut.txt
	tail -n 1 $(ECO_MASKS_CASES_DIR)/wires_cut.txt \
		| grep -qxF "eco wires: FAIL $(ECO_MASKS_CASES_DIR)/cut.def: the NETS section has no END NETS"
	@echo "eco masks cases: PASS"
