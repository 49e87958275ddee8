# Command lines of the open tools after detailed placement: GDS merge, routed picture, sign-off

KLAYOUT ?= klayout
SIGNOFF ?= signoff

# $(1) DEF, $(2) GDS, $(3) log
define run_gds_merge
mkdir -p $(dir $(3))
$(KLAYOUT) -zz -rd def_in=$(1) -rd gds_out=$(basename $(2)).tmp.gds -rd settings=$(PNR_SETTINGS) \
	-r flow/finish_gds.py > $(3) 2>&1 || { cat $(3); exit 1; }
mv $(basename $(2)).tmp.gds $(2)
endef

# Picture of the routed block, wires shown. $(1) DEF, $(2) PNG, $(3) log
define run_routed_picture
mkdir -p $(dir $(3))
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) \
	$(PNR_GUI) -no_init -no_splash -threads $(THREADS) -exit flow/finish_picture.tcl > $(3) 2>&1
test -s $(2)
endef

# $(1) configuration, $(2) options, $(3) log
run_signoff = mkdir -p $(dir $(3)) && $(SIGNOFF) run $(1) $(2) 2>&1 | tee $(3)
