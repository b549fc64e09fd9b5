# =============================================================================
# top.mk : bgs_top from synthesis to the merged GDS
# =============================================================================
# Included by the Makefile. The slices enter as hard macros, through the LEF
# and Liberty views of the slice's layout in SLICE_VIEWS and its GDS in
# SLICE_GDS. Either may name a frozen copy while the slice is being rebuilt.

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

TOP_MACRO_LEFS      := $(BANK_LEF) $(QUEUE_LEF) $(SLICE_VIEWS)/bgs_slice.lef
TOP_MACRO_LIBS      := $(BANK_LIB) $(QUEUE_LIB) $(SLICE_VIEWS)/bgs_slice_slow.lib
TOP_MACRO_LIBS_FAST := $(BANK_LIB) $(QUEUE_LIB) $(SLICE_VIEWS)/bgs_slice_fast.lib

# The slices' GDS, merged into the top's
SLICE_GDS     ?= $(BUILD)/slice/6_final.gds

# Sign-off feeds the grid at the bumps, from a file kept with the configuration.
TOP_BUMPS     := signoff/bgs_top_bumps.toml

top_env = FLOW_DIR=flow FLOW_RESULTS=$(TOP) FLOW_REPORTS=$(TOP_REPORTS) \
          FLOW_NETLIST=$(TOP)/1_synth.v FLOW_SDC=$(TOP_SDC) FLOW_CORNER=slow \
          MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
          MACRO_LIBS_FAST='$(TOP_MACRO_LIBS_FAST)' LAYOUT_HOOKS='$(LAYOUT_HOOKS_TOP)'

# From the clock trees on, every mode is timed at SS and FF in one session.
TOP_MODES     := func capture shift
top_modes_env  = $(top_env) FLOW_MODES='$(TOP_MODES)'

TOP_FLOW      := flow/common/kit.mk flow/common/views.tcl flow/common/layout_setup.tcl \
                 flow/common/report_timing.tcl tools/tools.mk $(LAYOUT_HOOKS) $(LAYOUT_HOOKS_TOP) \
                 flow/top/settings.tcl

.PHONY: top synth-top floorplan-top bumps-top place-top cts-top groute-top route-top final-top gds-top \
        image-top clean-top

top: $(TOP)/6_final.gds $(TOP_REPORTS)/bgs_top.png $(TOP_BUMPS)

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

bumps-top: $(TOP_BUMPS)
$(TOP_BUMPS): $(TOP)/2_floorplan.odb flow/top/bump_sources.py
	python3 flow/top/bump_sources.py --feeds $(TOP)/2_floorplan.bumps.txt --output $@

# -----------------------------------------------------------------------------
# 3 Placement: global, scan chains, then repair at SS and detailed placement
# -----------------------------------------------------------------------------
$(eval $(call hashed,top,place,$(call stamp,top,floorplan) flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

place-top: $(TOP)/3_place.odb
$(TOP)/3_place.odb $(TOP)/3_place.def &: $(call stamp,top,place) | $(TOP)/2_floorplan.odb
	$(top_env) $(call layout,flow/top/place.tcl,$(TOP_LOGS)/3_place.log)
	@cat $(TOP_REPORTS)/3_place.summary.txt

# -----------------------------------------------------------------------------
# 4 Clock trees, then repair at SS and FF
# -----------------------------------------------------------------------------
$(eval $(call hashed,top,cts,$(call stamp,top,place) flow/top/cts.tcl,$(LAYOUT_VERSION) $(THREADS) $(TOP_MODES)))

cts-top: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(call stamp,top,cts) | $(TOP)/3_place.odb
	$(top_modes_env) $(call layout,flow/top/cts.tcl,$(TOP_LOGS)/4_cts.log)
	@cat $(TOP_REPORTS)/4_cts.summary.txt $(TOP_REPORTS)/4_cts.sram_gates.txt $(TOP_REPORTS)/4_cts.slice_clocks.txt

# -----------------------------------------------------------------------------
# 5 Routing: global routes and repair on them, then detailed routes
# -----------------------------------------------------------------------------
# The detailed routes start only from a global route without overflow.
$(eval $(call hashed,top,groute,$(call stamp,top,cts) flow/top/global_route.tcl,$(LAYOUT_VERSION) $(THREADS)))
$(eval $(call hashed,top,route,$(call stamp,top,groute) flow/top/route.tcl flow/common/detailed_route.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

groute-top: $(TOP)/5_1_grt.odb
$(TOP)/5_1_grt.odb: $(call stamp,top,groute) | $(TOP)/4_cts.odb
	$(top_modes_env) $(call layout,flow/top/global_route.tcl,$(TOP_LOGS)/5_1_grt.log)
	@grep -E 'GRT-(9010|9014|0018)' $(TOP_LOGS)/5_1_grt.log | tail -n 3
	@cat $(TOP_REPORTS)/5_1_grt.summary.txt

route-top: $(TOP)/5_route.odb
$(TOP)/5_route.odb $(TOP)/5_route.def &: $(call stamp,top,route) | $(TOP)/5_1_grt.odb
	$(top_modes_env) $(call layout,flow/top/route.tcl,$(TOP_LOGS)/5_route.log)
	@cat $(TOP_REPORTS)/5_route.summary.txt

# -----------------------------------------------------------------------------
# 6 Fill, extraction, final reports and GDS
# -----------------------------------------------------------------------------
$(eval $(call hashed,top,final,$(call stamp,top,route) flow/top/final.tcl flow/common/finish.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

final-top: $(TOP)/6_final.odb
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(call stamp,top,final) | $(TOP)/5_route.odb
	$(top_modes_env) $(call layout,flow/top/final.tcl,$(TOP_LOGS)/6_final.log)
	@cat $(TOP_REPORTS)/6_final.summary.txt $(TOP_REPORTS)/6_final.clocks.txt

# The kit's cells come first. The slices' GDS then replaces their LEF views
# and brings the same kit cells again, which overwrite the first copies.
gds-top: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.def flow/common/stream_gds.py $(SLICE_GDS)
	$(KLAYOUT) -b -r flow/common/stream_gds.py -rd routed=$(TOP)/6_final.def -rd top=bgs_top \
	    -rd gds='$(KIT_CELL_GDS)' -rd blocks='$(SLICE_GDS)' \
	    -rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_MACRO_LEFS)' -rd layers=$(KIT_LAYERS) \
	    -rd empty='$(BANK_NAME)|$(QUEUE_NAME)' -rd out=$@ > $(TOP_LOGS)/6_gds.log 2>&1 \
	    || { tail -n 20 $(TOP_LOGS)/6_gds.log; exit 1; }
	@tail -n 3 $(TOP_LOGS)/6_gds.log

# -----------------------------------------------------------------------------
# Picture of the routed top
# -----------------------------------------------------------------------------
image-top: $(TOP_REPORTS)/bgs_top.png
$(TOP_REPORTS)/bgs_top.png: $(TOP)/6_final.def flow/top/image.tcl
	MACRO_LEFS='$(TOP_MACRO_LEFS)' IMAGE_DEF=$(TOP)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=700 \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl > $(TOP_LOGS)/image.log 2>&1 \
	    || { tail -n 20 $(TOP_LOGS)/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Sign-off of the top
# -----------------------------------------------------------------------------
# The slice's views and GDS must come from the slice's own signed-off run.
.PHONY: top-signoff top-signoff-timing
top-signoff-timing: $(TOP)/6_final.gds
	signoff run signoff/bgs_top.toml --only slack,electrical --out $(SIGNOFF_OUT)/top_timing

top-signoff: $(TOP)/6_final.gds $(TOP_BUMPS)
	@if pgrep -af 'signoff run' | grep -v -e --only -e --early -e pgrep; then \
	    echo 'top-signoff: another whole sign-off run is going'; exit 1; fi
	signoff run signoff/bgs_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/top_full

clean-top:
	rm -rf $(TOP)
