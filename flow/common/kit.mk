# =============================================================================
# kit.mk : ASAP7 views used by every level
# =============================================================================

KIT_DIR   ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(KIT_DIR)/lib/NLDM
KIT_LEF   := $(KIT_DIR)/lef

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
# The first flavour gives flops, taps, ties and clock buffers.
KIT_VT    ?= R L SL

KIT_GROUPS = AO INVBUF OA SIMPLE
kit_libs   = $(foreach vt,$(KIT_VT),\
               $(foreach group,$(KIT_GROUPS),$(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_$(if $(filter INVBUF,$(group)),220122,211120).lib.gz) \
               $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

KIT_LIBS_SLOW    := $(call kit_libs,SS)
KIT_LIBS_TYPICAL := $(call kit_libs,TT)
KIT_LIBS_FAST    := $(call kit_libs,FF)

KIT_TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VT),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RC        := $(KIT_DIR)/setRC.tcl
KIT_TRACKS    := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_CELL_GDS  := $(foreach vt,$(KIT_VT),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYERS    := $(KIT_DIR)/KLayout/asap7.lyt

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The bank has a typical view only; the same file serves every corner.
BANK_NAME := fakeram7_256x32
BANK_LEF  := $(KIT_LEF)/$(BANK_NAME).lef
BANK_LIB  := $(KIT_LIB)/$(BANK_NAME).lib

# -----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# -----------------------------------------------------------------------------
# The smallest cells crowd the pins of M1 and M2. DFFHQx4 and DFFLQx4 have no
# scan twin, latches and set/reset flops have no place in a full-scan design,
# and scan flops come in only by the swap after the floorplan.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL* SDF* ICG*
