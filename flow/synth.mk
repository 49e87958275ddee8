# Synthesis of tpe at the SS corner (0.63 V, 100 C)

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT is the default threshold, for flops and clock gates too. The RVT
# buffer library is read only for the port driver that the SDC names.
LVT_SS_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLVT_SS_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
DRIVER_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACRO_LIBS  := $(LIB_DIR)/fakeram_256x128.lib

# Macros last: the first library sets the units (ps, fF). The 1200 MHz grade also maps logic to
# SLVT, within the specification's 32% of cells, and builds at high effort: LVT alone took 1,700
# more cells (full adders split into XOR and majority gates) and put the placed block over 50,000
# cells. Flops stay LVT.
ifeq ($(GRADE),1200)
SYNTH_LIBS   := $(LVT_SS_LIBS) $(filter-out %_SEQ_SLVT_SS_nldm_220123.lib,$(SLVT_SS_LIBS)) $(DRIVER_LIBS) $(MACRO_LIBS)
SYNTH_EFFORT := high
else
SYNTH_LIBS   := $(LVT_SS_LIBS) $(DRIVER_LIBS) $(MACRO_LIBS)
SYNTH_EFFORT :=
endif

# Layout may bring in SLVT cells and RVT registers, so the equivalence check reads them too
EQUIV_LIBS := $(LVT_SS_LIBS) $(SLVT_SS_LIBS) $(DRIVER_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)

# Flops are limited to DFFHQN, which the scan swap turns into SDFH: no
# DFFHQx4, falling-edge, set/reset or latch cells. The small xp cells are
# kept out as in the platform, to ease congestion.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* \
	DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L

SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
SYNTH_HINTS   := $(BUILD_DIR)/synth_hints

SYNTH_SETTINGS := \
	"SYNTH_LIBS=$(SYNTH_LIBS)" \
	"DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	"CLOCK_GATE_CELL=$(CLOCK_GATE_CELL)" \
	"RTL_DEFINES=$(RTL_DEFINES)" \
	"SYNTH_EFFORT=$(SYNTH_EFFORT)" \
	"TOOL=$(SYNTH_TOOL_VERSION)"

$(STAMP_DIR)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ --files $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES) \
		--settings $(SYNTH_SETTINGS)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.stamp
	$(call run_synthesis,$(BUILD_DIR))
