# =============================================================================
# top.mk : synthesis, floorplan and placement of bgs_top
# =============================================================================
# Included by the Makefile. The slices enter as hard macros, through the LEF
# and Liberty views of the slice's layout in SLICE_VIEWS.

TOP           := $(BUILD)/top
TOP_REPORTS   := $(TOP)/reports
TOP_LOGS      := $(TOP)/logs
TOP_SDC       := constraints/bgs_top.sdc
TOP_RTL       := rtl/bgs_pkg.sv $(sort $(wildcard rtl/common/*.sv)) rtl/ring/ring_node.sv \
                 $(sort $(wildcard rtl/top/*.sv)) rtl/bgs_top.sv

# Units kept apart in synthesis, so that cells are counted by unit
TOP_UNITS     ?=

SLICE_VIEWS   ?= $(BUILD)/slice/abstract
QUEUE_NAME    := fakeregfile_64x64
QUEUE_LEF     := $(KIT_LEF)/$(QUEUE_NAME).lef
QUEUE_LIB     := $(KIT_LIB)/$(QUEUE_NAME).lib

TOP_MACRO_LEFS := $(BANK_LEF) $(QUEUE_LEF) $(SLICE_VIEWS)/bgs_slice.lef
TOP_MACRO_LIBS := $(BANK_LIB) $(QUEUE_LIB) $(SLICE_VIEWS)/bgs_slice_slow.lib
TOP_MACRO_LIBS_FAST := $(BANK_LIB) $(QUEUE_LIB) $(SLICE_VIEWS)/bgs_slice_fast.lib

# Steps from the clock tree on time SS and FF in one session (FLOW_CORNER=both).
top_env = FLOW_DIR=flow FLOW_RESULTS=$(TOP) FLOW_REPORTS=$(TOP_REPORTS) \
          FLOW_NETLIST=$(TOP)/1_synth.v FLOW_SDC=$(TOP_SDC) FLOW_CORNER=slow \
          MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
          MACRO_LIBS_FAST='$(TOP_MACRO_LIBS_FAST)'

TOP_FLOW      := flow/common/kit.mk flow/common/views.tcl flow/common/layout_setup.tcl \
                 flow/common/report_timing.tcl tools/tools.mk $(LAYOUT_HOOKS) flow/top/settings.tcl

# Pictures need a renderer, which the layout tool lacks.
OPENROAD      ?= openroad

.PHONY: top synth-top floorplan-top place-top image-top clean-top

top: $(TOP_REPORTS)/top_place.png

# -----------------------------------------------------------------------------
# 1 Synthesis, with the slices as black boxes timed by their Liberty view
# -----------------------------------------------------------------------------
$(eval $(call hashed,top,synth,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk \
    $(TOP_MACRO_LIBS),$(SYNTH_VERSION) $(KIT_VT) $(SYNTH_EFFORT) $(TOP_UNITS)))

synth-top: $(TOP)/1_synth.v
$(TOP)/1_synth.v: MACRO_LIBS = $(TOP_MACRO_LIBS)
$(TOP)/1_synth.v: $(call stamp,top,synth)
	@mkdir -p $(TOP) $(TOP_REPORTS)
	$(call synthesize,bgs_top,$(TOP_RTL),$(TOP_SDC),$(TOP),$(TOP_REPORTS),$(TOP_UNITS))
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_REPORTS)/synth_results.txt

# -----------------------------------------------------------------------------
# 2 Floorplan: the L outline, slices, SRAMs, taps, grid, scan flops, pins
# -----------------------------------------------------------------------------
$(eval $(call hashed,top,floorplan,$(TOP)/1_synth.v $(TOP_SDC) $(TOP_FLOW) $(TOP_MACRO_LEFS) \
    flow/top/floorplan.py flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/common/scan_swap.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

floorplan-top: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(call stamp,top,floorplan)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	python3 flow/top/floorplan.py --slice-lef $(SLICE_VIEWS)/bgs_slice.lef --bank-lef $(BANK_LEF) \
	    --queue-lef $(QUEUE_LEF) --output $(TOP)/2_floorplan.plan.tcl
	$(top_env) $(call layout,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log)

# -----------------------------------------------------------------------------
# 3 Placement: global, scan chains, then repair at SS and detailed placement
# -----------------------------------------------------------------------------
$(eval $(call hashed,top,place,$(call stamp,top,floorplan) flow/top/place.tcl flow/common/scan_stitch.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

place-top: $(TOP)/3_place.odb
$(TOP)/3_place.odb $(TOP)/3_place.def &: $(call stamp,top,place) | $(TOP)/2_floorplan.odb
	$(top_env) $(call layout,flow/top/place.tcl,$(TOP_LOGS)/3_place.log)
	@cat $(TOP_REPORTS)/3_place.summary.txt

# -----------------------------------------------------------------------------
# Picture of the placed top
# -----------------------------------------------------------------------------
image-top: $(TOP_REPORTS)/top_place.png
$(TOP_REPORTS)/top_place.png: $(TOP)/3_place.def flow/top/image.tcl
	MACRO_LEFS='$(TOP_MACRO_LEFS)' IMAGE_DEF=$(TOP)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl > $(TOP_LOGS)/image.log 2>&1 \
	    || { tail -n 20 $(TOP_LOGS)/image.log; exit 1; }

clean-top:
	rm -rf $(TOP)
