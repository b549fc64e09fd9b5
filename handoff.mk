# =============================================================================
# handoff.mk : hand-off views of both levels, load check, manifest
# =============================================================================
# Included by the Makefile. The views are taken from the layouts in
# HANDOFF_SLICE and HANDOFF_TOP, which may name frozen copies and are only
# read. HANDOFF_SLICE_RUN and HANDOFF_TOP_RUN name their runs in the manifest.

HANDOFF_SLICE     ?= $(BUILD)/slice
HANDOFF_TOP       ?= $(BUILD)/top
HANDOFF_SLICE_RUN ?= layout in $(HANDOFF_SLICE)
HANDOFF_TOP_RUN   ?= layout in $(HANDOFF_TOP)

HANDOFF           := $(BUILD)/handoff
HANDOFF_LOGS      := $(HANDOFF)/logs
HANDOFF_WORK      := $(HANDOFF)/work
HANDOFF_MODES     := func capture shift
HANDOFF_CORNERS   := slow fast

SLICE_HANDOFF     := $(HANDOFF)/bgs_slice
TOP_HANDOFF       := $(HANDOFF)/bgs_top

.PHONY: handoff handoff-load handoff-fails

# Files that a layout stage writes beside its database
$(SLICE)/6_final.spef: $(SLICE)/6_final.odb
$(SLICE)/scan_chains.txt: $(SLICE)/3_1_global.odb
$(TOP)/6_final.spef: $(TOP)/6_final.odb
$(TOP)/scan_chains.txt: $(TOP)/3_place.odb
$(TOP)/2_floorplan.plan.tcl: $(TOP)/2_floorplan.odb

# =============================================================================
# Slice: the partition abstract
# =============================================================================
# LEF and Liberty are the slice's own views, written after its layout.
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/abstract
HANDOFF_SLICE_LEF   := $(HANDOFF_SLICE_VIEWS)/bgs_slice.lef

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bgs_slice.gds,$(HANDOFF_SLICE)/6_final.gds))
$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bgs_slice.v,$(HANDOFF_SLICE)/6_final.v))
$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bgs_slice.spef,$(HANDOFF_SLICE)/6_final.spef))
$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bgs_slice.lef,$(HANDOFF_SLICE_LEF)))
$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bgs_slice_chains.txt,$(HANDOFF_SLICE)/scan_chains.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bgs_slice_$(corner).lib,\
    $(HANDOFF_SLICE_VIEWS)/bgs_slice_$(corner).lib)))

# Spare cells of each level, in its own coordinates
define handoff_spares
$(1): $(2) scripts/spare_list.py scripts/layout_data.py
	@mkdir -p $$(@D)
	@python3 scripts/spare_list.py --def $(2) --output $$@
endef

$(eval $(call handoff_spares,$(SLICE_HANDOFF)/bgs_slice_spares.csv,$(HANDOFF_SLICE)/6_final.def))

# One session a mode, on the routed slice with its parasitics, so that the
# port budgets take the reference pin that sign-off takes.
$(SLICE_HANDOFF)/bgs_slice_%.sdc: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/6_final.spef $(SLICE_SDC) \
        scripts/handoff_sdc.tcl flow/common/views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo '== handoff: slice constraints in $*'
	@FLOW_DIR=flow FLOW_RESULTS=$(HANDOFF_SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=slow SIGNOFF_MODE=$* \
	    HANDOFF_SDC=$@ MACRO_LEFS='$(BANK_LEF)' MACRO_LIBS='$(BANK_LIB)' \
	    $(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/slice_sdc_$*.log)

SLICE_HANDOFF_FILES := $(addprefix $(SLICE_HANDOFF)/bgs_slice,.gds .lef .v .spef _chains.txt _spares.csv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# =============================================================================
# Top
# =============================================================================
# The merged GDS is the one that sign-off judges, made by the top's own rule
# when HANDOFF_TOP is the build's top.
$(eval $(call handoff_copy,$(TOP_HANDOFF)/bgs_top.gds,$(HANDOFF_TOP)/6_final.gds))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/bgs_top.v,$(HANDOFF_TOP)/6_final.v))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/bgs_top.spef,$(HANDOFF_TOP)/6_final.spef))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/bgs_top_chains.txt,$(HANDOFF_TOP)/scan_chains.txt))
$(eval $(call handoff_spares,$(TOP_HANDOFF)/bgs_top_spares.csv,$(HANDOFF_TOP)/6_final.def))

# The top is timed through the slice views that are handed off with it.
HANDOFF_TOP_ABSTRACT := $(HANDOFF_WORK)/top_abstract
HANDOFF_SLICE_INPUTS := $(HANDOFF_SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/bgs_slice_$(corner).lib)
handoff_top_env = FLOW_DIR=flow FLOW_RESULTS=$(HANDOFF_TOP) FLOW_SDC=$(TOP_SDC) \
    MACRO_LEFS='$(BANK_LEF) $(QUEUE_LEF) $(HANDOFF_SLICE_LEF)' \
    MACRO_LIBS='$(BANK_LIB) $(QUEUE_LIB) $(HANDOFF_SLICE_VIEWS)/bgs_slice_slow.lib' \
    MACRO_LIBS_FAST='$(BANK_LIB) $(QUEUE_LIB) $(HANDOFF_SLICE_VIEWS)/bgs_slice_fast.lib'

HANDOFF_TOP_LAYOUT := $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP)/2_floorplan.plan.tcl \
    $(HANDOFF_SLICE_INPUTS) $(TOP_SDC) flow/common/views.tcl flow/top/settings.tcl

# -----------------------------------------------------------------------------
# LEF and Liberty, one corner a session
# -----------------------------------------------------------------------------
# The slow session also writes the LEF.
handoff_top_view = \
    mkdir -p $(HANDOFF_TOP_ABSTRACT) $(HANDOFF_LOGS); \
    echo '== handoff: top $(1) view'; \
    $(handoff_top_env) FLOW_CORNER=$(1) FLOW_VIEWS=$(HANDOFF_TOP_ABSTRACT) \
        $(call layout,flow/top/abstract.tcl,$(HANDOFF_LOGS)/top_abstract_$(1).log)

$(HANDOFF_TOP_ABSTRACT)/bgs_top_slow.lib $(HANDOFF_TOP_ABSTRACT)/bgs_top.lef &: $(HANDOFF_TOP_LAYOUT) flow/top/abstract.tcl
	@$(call handoff_top_view,slow)

$(HANDOFF_TOP_ABSTRACT)/bgs_top_fast.lib: $(HANDOFF_TOP_LAYOUT) flow/top/abstract.tcl
	@$(call handoff_top_view,fast)

$(eval $(call handoff_copy,$(TOP_HANDOFF)/bgs_top.lef,$(HANDOFF_TOP_ABSTRACT)/bgs_top.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(TOP_HANDOFF)/bgs_top_$(corner).lib,\
    $(HANDOFF_TOP_ABSTRACT)/bgs_top_$(corner).lib)))

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------
$(TOP_HANDOFF)/bgs_top_%.sdc: $(HANDOFF_TOP_LAYOUT) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo '== handoff: top constraints in $*'
	@$(handoff_top_env) FLOW_CORNER=slow SIGNOFF_MODE=$* HANDOFF_SDC=$@ \
	    $(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/top_sdc_$*.log)

TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/bgs_top,.gds .lef .v .spef _chains.txt _spares.csv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# =============================================================================
# Load check
# =============================================================================
# Each LEF and Liberty is read with the netlist that uses it, at each corner:
# the slice's views with the top's netlist, the top's with a wrapper that
# instances bgs_top. A view fails on an error, on pins that differ from its
# level's netlist, on a missing cell or on an instance left unlinked.
HANDOFF_LOAD := $(HANDOFF)/load

# $(call handoff_load,STEM,CELL,LEF,LIB,CORNER,MACRO_LEFS,MACRO_LIBS,NETLIST,DESIGN,CELL_NETLIST,
# SUPPLY_LAYERS,FREE_BOX) writes STEM.txt and STEM.log. An empty NETLIST
# asks for a wrapper named DESIGN, written to STEM_wrapper.v.
handoff_load = \
    mkdir -p $(dir $(strip $(1))); \
    HANDOFF_CELL=$(strip $(2)) HANDOFF_LEF=$(strip $(3)) HANDOFF_LIB=$(strip $(4)) HANDOFF_CORNER=$(strip $(5)) \
    HANDOFF_MACRO_LEFS='$(strip $(6))' HANDOFF_MACRO_LIBS='$(strip $(7))' HANDOFF_NETLIST='$(strip $(8))' \
    HANDOFF_DESIGN=$(strip $(9)) HANDOFF_CELL_NETLIST=$(strip $(10)) HANDOFF_SUPPLY_LAYERS='$(strip $(11))' \
    HANDOFF_FREE_BOX="$(strip $(12))" HANDOFF_WRAPPER=$(strip $(1))_wrapper.v HANDOFF_REPORT=$(strip $(1)).txt \
        $(call layout,scripts/handoff_load.tcl,$(strip $(1)).log)

# The notch over the CPU cluster, from the top's floorplan
handoff_notch = $$(sed -n 's/^set notch {\(.*\)}$$/\1/p' $(HANDOFF_TOP)/2_floorplan.plan.tcl)

$(HANDOFF_LOAD)/slice_%.txt: $(SLICE_HANDOFF)/bgs_slice.lef $(SLICE_HANDOFF)/bgs_slice_%.lib $(TOP_HANDOFF)/bgs_top.v \
        $(SLICE_HANDOFF)/bgs_slice.v scripts/handoff_load.tcl
	@echo '== handoff: slice views at $* in the top netlist'
	@$(call handoff_load,$(HANDOFF_LOAD)/slice_$*,bgs_slice,$(SLICE_HANDOFF)/bgs_slice.lef,$(SLICE_HANDOFF)/bgs_slice_$*.lib,$*,\
	    $(BANK_LEF) $(QUEUE_LEF),$(BANK_LIB) $(QUEUE_LIB),$(TOP_HANDOFF)/bgs_top.v,bgs_top,$(SLICE_HANDOFF)/bgs_slice.v,M6,)
	@tail -n 1 $@

$(HANDOFF_LOAD)/top_%.txt: $(TOP_HANDOFF)/bgs_top.lef $(TOP_HANDOFF)/bgs_top_%.lib $(TOP_HANDOFF)/bgs_top.v \
        scripts/handoff_load.tcl
	@echo '== handoff: top views at $* in a wrapper'
	@$(call handoff_load,$(HANDOFF_LOAD)/top_$*,bgs_top,$(TOP_HANDOFF)/bgs_top.lef,$(TOP_HANDOFF)/bgs_top_$*.lib,$*,,,,\
	    bgs_top_wrapper,$(TOP_HANDOFF)/bgs_top.v,M8 M9,$(handoff_notch))
	@tail -n 1 $@

HANDOFF_LOAD_REPORTS := $(foreach level,slice top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOAD)/$(level)_$(corner).txt))

handoff-load: $(HANDOFF_LOAD_REPORTS)

# =============================================================================
# Manifest
# =============================================================================
# Every view with its level, corner or mode, checksum, the commit of this
# checkout and the run of its layout
handoff_condition = $(or $(filter $(HANDOFF_CORNERS),$(subst _, ,$(basename $(notdir $(1))))),\
    $(filter $(HANDOFF_MODES),$(subst _, ,$(basename $(notdir $(1))))),all)
handoff_entries = $(foreach file,$(2),--view $(1) $(file) $(call handoff_condition,$(file)))

handoff: $(HANDOFF)/manifest.tsv
	@cat $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.tsv: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_LOAD_REPORTS) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --output $@ --summary $(HANDOFF)/manifest.txt \
	    --run bgs_slice '$(HANDOFF_SLICE_RUN)' --run bgs_top '$(HANDOFF_TOP_RUN)' \
	    $(call handoff_entries,bgs_slice,$(SLICE_HANDOFF_FILES)) $(call handoff_entries,bgs_top,$(TOP_HANDOFF_FILES)) \
	    --loaded $(HANDOFF_LOAD_REPORTS)

# =============================================================================
# Failing inputs
# =============================================================================
# Each part of the load check and the manifest meets one bad input and must
# fail on it: the slice's SS Liberty cut in half, a slice LEF whose pin list
# stops after four pins, a slice netlist with a port that neither view
# carries, supplies asked on a layer that the slice does not use, a free box
# inside the top's L, a netlist whose SRAMs have no Liberty, a layout without
# spare cells for the spare list, and a manifest that names a view that was
# never written or a load check that failed.
HANDOFF_FAILS := $(HANDOFF)/fails

handoff_expect_failure = status=$$?; \
    if [ $$status -ne 0 ] && grep -q '$(3)' $(2) && tail -n 1 $(2) | grep -q 'FAIL'; then echo "$(1) failed on its bad input, as it must"; \
    else echo "$(1): gave $$status on its bad input, without '$(3)'"; tail -n 5 $(2); exit 1; fi

handoff-fails: $(SLICE_HANDOFF)/bgs_slice_slow.lib $(SLICE_HANDOFF)/bgs_slice.lef $(SLICE_HANDOFF)/bgs_slice.v \
        $(TOP_HANDOFF)/bgs_top.v $(TOP_HANDOFF)/bgs_top.lef $(TOP_HANDOFF)/bgs_top_slow.lib
	@mkdir -p $(HANDOFF_FAILS)
	@lines=$$(wc -l < $(SLICE_HANDOFF)/bgs_slice_slow.lib); \
	head -n $$((lines / 2)) $(SLICE_HANDOFF)/bgs_slice_slow.lib > $(HANDOFF_FAILS)/bgs_slice_slow_truncated.lib
	@( $(call handoff_load,$(HANDOFF_FAILS)/truncated_lib,bgs_slice,$(SLICE_HANDOFF)/bgs_slice.lef,\
	    $(HANDOFF_FAILS)/bgs_slice_slow_truncated.lib,slow,$(BANK_LEF) $(QUEUE_LEF),$(BANK_LIB) $(QUEUE_LIB),\
	    $(TOP_HANDOFF)/bgs_top.v,bgs_top,$(SLICE_HANDOFF)/bgs_slice.v,M6,) ) > /dev/null 2>&1; \
	$(call handoff_expect_failure,handoff-load truncated Liberty,$(HANDOFF_FAILS)/truncated_lib.txt,does not read)
	@( $(call handoff_load,$(HANDOFF_FAILS)/truncated_lef,bgs_slice,tests/cases/handoff_slice_truncated.lef,\
	    $(SLICE_HANDOFF)/bgs_slice_slow.lib,slow,$(BANK_LEF) $(QUEUE_LEF),$(BANK_LIB) $(QUEUE_LIB),\
	    $(TOP_HANDOFF)/bgs_top.v,bgs_top,$(SLICE_HANDOFF)/bgs_slice.v,M6,) ) > /dev/null 2>&1; \
	$(call handoff_expect_failure,handoff-load truncated LEF,$(HANDOFF_FAILS)/truncated_lef.txt,LEF has no pin)
	@( $(call handoff_load,$(HANDOFF_FAILS)/extra_port,bgs_slice,$(SLICE_HANDOFF)/bgs_slice.lef,\
	    $(SLICE_HANDOFF)/bgs_slice_slow.lib,slow,$(BANK_LEF) $(QUEUE_LEF),$(BANK_LIB) $(QUEUE_LIB),\
	    $(TOP_HANDOFF)/bgs_top.v,bgs_top,tests/cases/handoff_slice_ports.v,M6,) ) > /dev/null 2>&1; \
	$(call handoff_expect_failure,handoff-load extra port,$(HANDOFF_FAILS)/extra_port.txt,Liberty has no pin spare_in)
	@( $(call handoff_load,$(HANDOFF_FAILS)/supply_layer,bgs_slice,$(SLICE_HANDOFF)/bgs_slice.lef,\
	    $(SLICE_HANDOFF)/bgs_slice_slow.lib,slow,$(BANK_LEF) $(QUEUE_LEF),$(BANK_LIB) $(QUEUE_LIB),\
	    $(TOP_HANDOFF)/bgs_top.v,bgs_top,$(SLICE_HANDOFF)/bgs_slice.v,M7,) ) > /dev/null 2>&1; \
	$(call handoff_expect_failure,handoff-load supply layer,$(HANDOFF_FAILS)/supply_layer.txt,has no shape on M7)
	@( $(call handoff_load,$(HANDOFF_FAILS)/unlinked,bgs_slice,$(SLICE_HANDOFF)/bgs_slice.lef,\
	    $(SLICE_HANDOFF)/bgs_slice_slow.lib,slow,$(BANK_LEF) $(QUEUE_LEF),,\
	    $(TOP_HANDOFF)/bgs_top.v,bgs_top,$(SLICE_HANDOFF)/bgs_slice.v,M6,) ) > /dev/null 2>&1; \
	$(call handoff_expect_failure,handoff-load unlinked SRAMs,$(HANDOFF_FAILS)/unlinked.txt,has no Liberty cell)
	@( $(call handoff_load,$(HANDOFF_FAILS)/free_box,bgs_top,$(TOP_HANDOFF)/bgs_top.lef,\
	    $(TOP_HANDOFF)/bgs_top_slow.lib,slow,,,,bgs_top_wrapper,$(TOP_HANDOFF)/bgs_top.v,M8 M9,100 100 120 120) ) \
	    > /dev/null 2>&1; \
	$(call handoff_expect_failure,handoff-load free box,$(HANDOFF_FAILS)/free_box.txt,must stay free)
	@python3 scripts/spare_list.py --def tests/cases/targets_top.def --output $(HANDOFF_FAILS)/no_spares.csv \
	    > $(HANDOFF_FAILS)/spare_list.log 2>&1; \
	$(call handoff_expect_failure,spare-list without spares,$(HANDOFF_FAILS)/spare_list.log,FAIL no spare cells)
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --output $(HANDOFF_FAILS)/manifest.tsv \
	    --summary $(HANDOFF_FAILS)/manifest.txt --run bgs_slice test \
	    --view bgs_slice $(SLICE_HANDOFF)/bgs_slice_typical.lib typical > $(HANDOFF_FAILS)/manifest.log 2>&1; \
	$(call handoff_expect_failure,handoff-manifest missing view,$(HANDOFF_FAILS)/manifest.log,FAIL missing view)
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --output $(HANDOFF_FAILS)/manifest.tsv \
	    --summary $(HANDOFF_FAILS)/manifest.txt --run bgs_slice test \
	    --loaded $(HANDOFF_FAILS)/free_box.txt > $(HANDOFF_FAILS)/manifest_load.log 2>&1; \
	$(call handoff_expect_failure,handoff-manifest failed load,$(HANDOFF_FAILS)/manifest_load.log,FAIL load check)
