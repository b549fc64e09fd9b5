# =============================================================================
# Makefile : Ratsnake-BGS build from RTL to routed partitions
# =============================================================================
# Every stage is redone when the content of its inputs changes: each stage
# depends on a stamp that holds the checksums of its inputs, and a stamp is
# rewritten only when those checksums change.

SHELL   := /bin/bash
THREADS ?= 8
BUILD   := build

.DEFAULT_GOAL := all

include flow/common/kit.mk
include tools/tools.mk

export THREADS KIT_TECH_LEF KIT_CELL_LEFS KIT_LIBS_SLOW KIT_LIBS_TYPICAL KIT_LIBS_FAST KIT_RC \
       KIT_RCX_RULES KIT_TRACKS KIT_DONT_USE

.PHONY: all model slice slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route \
        slice-final slice-gds slice-abstract slice-image slice-signoff slice-signoff-timing \
        check-floorplan check-floorplan-fails ci-flow ci-equivalence clean-slice FORCE
.DELETE_ON_ERROR:

# Both layouts, their pictures and every hand-off view. Each level is made
# by a make of its own, so that the top's settings do not reach the slice.
all:
	$(MAKE) slice slice-abstract slice-image
	$(MAKE) top
	$(MAKE) handoff

# =============================================================================
# Content stamps
# =============================================================================
# $(call stamp,LEVEL,STAGE) names the stamp; $(call hashed,LEVEL,STAGE,FILES,WORDS)
# writes the rule that keeps it.
stamp = $(BUILD)/$(1)/stamps/$(2).sha256

define hashed
$(call stamp,$(1),$(2)): $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# =============================================================================
# Slice
# =============================================================================
SLICE         := $(BUILD)/slice
SLICE_REPORTS := $(SLICE)/reports
SLICE_LOGS    := $(SLICE)/logs
SLICE_SDC     := constraints/bgs_slice.sdc
SLICE_RTL     := rtl/bgs_pkg.sv \
                 rtl/common/bgs_sync.sv rtl/common/bgs_clock_gate.sv \
                 rtl/common/bgs_clock_mux.sv rtl/common/bgs_sram_256x32.sv \
                 rtl/ring/ring_node.sv $(sort $(wildcard rtl/slice/*.sv)) rtl/bgs_slice.sv

# Pictures and the GDS need open tools, since the layout tool draws nothing.
OPENROAD      ?= openroad
KLAYOUT       ?= klayout

MACRO_LEFS    := $(BANK_LEF)
MACRO_LIBS    := $(BANK_LIB)
export MACRO_LEFS MACRO_LIBS

slice_env = FLOW_DIR=flow FLOW_RESULTS=$(SLICE) FLOW_REPORTS=$(SLICE_REPORTS) \
            FLOW_NETLIST=$(SLICE)/1_synth.v FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=slow

# From the clock trees on, func and shift are timed together at SS and FF.
# Capture differs from func only in test_mode, which the slice does not read.
SLICE_MODES := func shift
slice_modes_env = $(slice_env) FLOW_MODES='$(SLICE_MODES)'

FLOW_COMMON   := flow/common/kit.mk flow/common/views.tcl flow/common/layout_setup.tcl \
                 flow/common/report_timing.tcl tools/tools.mk $(LAYOUT_HOOKS) flow/slice/settings.tcl

slice: $(SLICE)/6_final.gds

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------
$(eval $(call hashed,slice,synth,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk,\
    $(SYNTH_VERSION) $(KIT_VT) $(SYNTH_EFFORT)))

slice-synth: $(SLICE)/1_synth.v
$(SLICE)/1_synth.v: $(call stamp,slice,synth)
	@mkdir -p $(SLICE) $(SLICE_REPORTS)
	@echo '== slice: synthesis'
	@$(call synthesize,bgs_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE),$(SLICE_REPORTS))
	@python3 scripts/cells_by_unit.py $(SLICE)/1_synth.v > $(SLICE_REPORTS)/synth_units.txt
	@grep -E '^(cells|registers|area|worst slack)' $(SLICE_REPORTS)/synth_results.txt

# -----------------------------------------------------------------------------
# 2 Floorplan: outline, banks, taps, grid, pins, scan flops
# -----------------------------------------------------------------------------
$(eval $(call hashed,slice,floorplan,$(SLICE)/1_synth.v $(SLICE_SDC) $(FLOW_COMMON) \
    flow/slice/floorplan.tcl flow/slice/plan_floorplan.py flow/slice/pdn.tcl flow/common/scan_swap.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

slice-floorplan: $(SLICE)/2_floorplan.odb
$(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.def &: $(call stamp,slice,floorplan)
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	@echo '== slice: floorplan'
	@$(slice_env) $(call layout,flow/slice/floorplan.tcl,$(SLICE_LOGS)/2_floorplan.log)

# -----------------------------------------------------------------------------
# 3 Placement: global, then repair at SS and detailed placement
# -----------------------------------------------------------------------------
$(eval $(call hashed,slice,global,$(call stamp,slice,floorplan) $(SLICE_SDC) $(FLOW_COMMON) \
    flow/slice/global_place.tcl flow/common/scan_stitch.tcl,$(LAYOUT_VERSION) $(THREADS)))
$(eval $(call hashed,slice,place,$(call stamp,slice,global) flow/slice/place.tcl flow/common/spares.tcl,$(LAYOUT_VERSION) $(THREADS)))

$(SLICE)/3_1_global.odb $(SLICE)/3_1_global.def $(SLICE)/3_1_global.v &: $(call stamp,slice,global) | $(SLICE)/2_floorplan.odb
	@echo '== slice: global placement'
	@$(slice_env) $(call layout,flow/slice/global_place.tcl,$(SLICE_LOGS)/3_1_global.log)

slice-place: $(SLICE)/3_place.odb
$(SLICE)/3_place.odb $(SLICE)/3_place.def &: $(call stamp,slice,place) | $(SLICE)/3_1_global.odb
	@echo '== slice: repair and detailed placement'
	@$(slice_env) $(call layout,flow/slice/place.tcl,$(SLICE_LOGS)/3_place.log)
	@cat $(SLICE_REPORTS)/3_place.summary.txt

# -----------------------------------------------------------------------------
# 4 Clock trees, then repair at SS and FF
# -----------------------------------------------------------------------------
$(eval $(call hashed,slice,cts,$(call stamp,slice,place) flow/slice/cts.tcl,$(LAYOUT_VERSION) $(THREADS) $(SLICE_MODES)))

slice-cts: $(SLICE)/4_cts.odb
$(SLICE)/4_cts.odb $(SLICE)/4_cts.def &: $(call stamp,slice,cts) | $(SLICE)/3_place.odb
	@echo '== slice: clock trees and repair'
	@$(slice_modes_env) $(call layout,flow/slice/cts.tcl,$(SLICE_LOGS)/4_cts.log)
	@cat $(SLICE_REPORTS)/4_cts.summary.txt $(SLICE_REPORTS)/4_cts.clocks.txt

# -----------------------------------------------------------------------------
# 5 Routing: global routes and repair on them, then detailed routes
# -----------------------------------------------------------------------------
# Layout ideas are judged at global route; the detailed routes start only
# from a global route without overflow.
$(eval $(call hashed,slice,groute,$(call stamp,slice,cts) flow/slice/global_route.tcl,$(LAYOUT_VERSION) $(THREADS)))
$(eval $(call hashed,slice,route,$(call stamp,slice,groute) flow/slice/route.tcl flow/common/detailed_route.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

slice-groute: $(SLICE)/5_1_grt.odb
$(SLICE)/5_1_grt.odb &: $(call stamp,slice,groute) | $(SLICE)/4_cts.odb
	@echo '== slice: global routes'
	@$(slice_modes_env) $(call layout,flow/slice/global_route.tcl,$(SLICE_LOGS)/5_1_grt.log)
	@awk '/^Total / { horizontal = $$5; vertical = $$7; total = $$9 } \
	    END { printf "overflow     %s (horizontal %s, vertical %s)\n", total, horizontal, vertical }' \
	    $(SLICE_LOGS)/5_1_grt.log >> $(SLICE_REPORTS)/5_1_grt.summary.txt
	@cat $(SLICE_REPORTS)/5_1_grt.summary.txt $(SLICE_REPORTS)/5_1_grt.clocks.txt

slice-route: $(SLICE)/5_route.odb
$(SLICE)/5_route.odb $(SLICE)/5_route.def &: $(call stamp,slice,route) | $(SLICE)/5_1_grt.odb
	@echo '== slice: detailed routes'
	@$(slice_modes_env) $(call layout,flow/slice/route.tcl,$(SLICE_LOGS)/5_route.log)
	@cat $(SLICE_REPORTS)/5_route.summary.txt

# -----------------------------------------------------------------------------
# 6 Fill, extraction, final reports and GDS
# -----------------------------------------------------------------------------
$(eval $(call hashed,slice,final,$(call stamp,slice,route) flow/slice/final.tcl flow/common/finish.tcl,\
    $(LAYOUT_VERSION) $(THREADS)))

slice-final: $(SLICE)/6_final.odb
$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v &: $(call stamp,slice,final) | $(SLICE)/5_route.odb
	@echo '== slice: fill and final timing'
	@$(slice_modes_env) $(call layout,flow/slice/final.tcl,$(SLICE_LOGS)/6_final.log)
	@cat $(SLICE_REPORTS)/6_final.summary.txt $(SLICE_REPORTS)/6_final.clocks.txt

# The banks have no GDS and stay black boxes, drawn as their LEF pins.
slice-gds: $(SLICE)/6_final.gds
$(SLICE)/6_final.gds: $(SLICE)/6_final.def flow/common/stream_gds.py
	@echo '== slice: GDS'
	@$(KLAYOUT) -b -r flow/common/stream_gds.py -rd routed=$(SLICE)/6_final.def -rd top=bgs_slice \
	    -rd gds='$(KIT_CELL_GDS)' -rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MACRO_LEFS)' \
	    -rd layers=$(KIT_LAYERS) -rd empty='$(BANK_NAME)' -rd out=$@ > $(SLICE_LOGS)/6_gds.log 2>&1 \
	    || { tail -n 20 $(SLICE_LOGS)/6_gds.log; exit 1; }
	@tail -n 3 $(SLICE_LOGS)/6_gds.log

# -----------------------------------------------------------------------------
# Hand-off views: LEF, and Liberty per corner from the routed slice
# -----------------------------------------------------------------------------
# Each corner is written in a session of its own, with the corner's own
# parasitics.
SLICE_ABSTRACT := $(SLICE)/abstract
SLICE_CORNERS  := slow typical fast

slice-abstract: $(SLICE_ABSTRACT)/bgs_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/bgs_slice_$(corner).lib)

$(eval $(call hashed,slice,abstract,$(call stamp,slice,final) flow/slice/abstract.tcl,$(LAYOUT_VERSION)))

$(SLICE_ABSTRACT)/bgs_slice_%.lib: $(call stamp,slice,abstract) | $(SLICE)/6_final.odb
	@mkdir -p $(SLICE_ABSTRACT)
	@echo '== slice: $* view'
	@$(slice_env) FLOW_CORNER=$* $(call layout,flow/slice/abstract.tcl,$(SLICE_LOGS)/abstract_$*.log)

$(SLICE_ABSTRACT)/bgs_slice.lef: $(SLICE_ABSTRACT)/bgs_slice_slow.lib

# -----------------------------------------------------------------------------
# Picture of the routed slice
# -----------------------------------------------------------------------------
# The picture in doc/images is this one in 16 colours, to stay small.
slice-image: $(SLICE_REPORTS)/bgs_slice.png
$(SLICE_REPORTS)/bgs_slice.png: $(SLICE)/6_final.def flow/slice/image.tcl
	@IMAGE_DEF=$(SLICE)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/slice/image.tcl > $(SLICE_LOGS)/image.log 2>&1 \
	    || { tail -n 20 $(SLICE_LOGS)/image.log; exit 1; }

doc/images/bgs_slice.png: $(SLICE_REPORTS)/bgs_slice.png
	@mkdir -p $(@D)
	convert $< -colors 16 $@

# -----------------------------------------------------------------------------
# Sign-off of the slice
# -----------------------------------------------------------------------------
# A whole run takes most of the machine: only one may run at a time.
SIGNOFF_OUT := $(BUILD)/signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=

slice-signoff-timing: $(SLICE)/6_final.gds
	signoff run signoff/bgs_slice.toml --only slack,electrical --out $(SIGNOFF_OUT)/slice_timing

slice-signoff: $(SLICE)/6_final.gds slice-abstract
	@if pgrep -af 'signoff run' | grep -v -e --only -e --early -e pgrep; then \
	    echo 'slice-signoff: another whole sign-off run is going'; exit 1; fi
	signoff run signoff/bgs_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/slice_full

# =============================================================================
# Whole sign-off from the sources
# =============================================================================
# Both layouts to GDS, then the command on the slice and on the top, one
# after the other, the project's own checks with their failing inputs, and
# the hand-off views.
# Every part runs; the target fails if any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) slice slice-abstract slice-image
	$(MAKE) top
	@status=0; \
	$(MAKE) slice-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) -k checks checks-fail || status=1; \
	$(MAKE) handoff || status=1; \
	if [ $$status -ne 0 ]; then echo 'signoff: a part failed, see above'; fi; exit $$status

# =============================================================================
# Checks
# =============================================================================
CHECK_DEF ?= $(SLICE)/3_place.def

check-floorplan: $(CHECK_DEF)
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/slice/settings.tcl \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MACRO_LEFS)

# A utilization target far from the placed slice must make the check fail
# with a miss, not with an unreadable input.
check-floorplan-fails: $(CHECK_DEF)
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/slice/settings.tcl \
	    --set utilization_target=80 --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MACRO_LEFS) \
	    > $(SLICE_REPORTS)/check_floorplan_bad.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^MISS: utilization' $(SLICE_REPORTS)/check_floorplan_bad.txt; \
	then echo "check_floorplan failed on a bad utilization target, as it must"; \
	else echo "check_floorplan gave $$status on a bad utilization target"; exit 1; fi

# -----------------------------------------------------------------------------
# Continuous integration: the slice through global placement, then equivalence
# -----------------------------------------------------------------------------
ci-flow: $(SLICE)/3_1_global.odb
	@for mode in func capture shift; do \
	    $(slice_env) FLOW_STAGE=3_1_global SIGNOFF_MODE=$$mode \
	        $(call layout,flow/common/ci_checks.tcl,$(SLICE_LOGS)/ci_checks_$$mode.log); \
	    grep 'CI CHECK' $(SLICE_LOGS)/ci_checks_$$mode.log; \
	done

ci-equivalence: $(SLICE)/3_1_global.v
	@echo '== slice: equivalence of the placed netlist with the RTL'
	@$(call prove_equal,bgs_slice,$(SLICE_RTL),$(SLICE)/3_1_global.v,$(SLICE)/equivalence,$(SLICE)/1_synth_stages,\
	    clk ring_clk scan_clk,scan_out)

# =============================================================================
# Models and other levels
# =============================================================================
model:
	$(MAKE) -C model/murphi model

include flow/top/top.mk
-include scripts/checks.mk
include ci.mk
include tb/formal/formal.mk
include handoff.mk

clean-slice:
	rm -rf $(SLICE)
