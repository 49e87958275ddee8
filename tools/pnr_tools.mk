# Pictures of layouts. laypnr draws none, so OpenROAD's viewer renders the DEF offscreen.

PNR_GUI ?= openroad

# $(1) DEF, $(2) PNG, $(3) log, $(4) more environment words
define run_picture
mkdir -p $(dir $(3))
$(4) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) \
	$(PNR_GUI) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(3) 2>&1
test -s $(2)
endef
