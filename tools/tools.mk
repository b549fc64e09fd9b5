# =============================================================================
# tools.mk : tool commands and options of the flow
# =============================================================================
# The Makefile calls these by role: synthesis, layout, equivalence and
# simulation. Nothing outside tools/ names a tool.

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := $(TOOLS_DIR)synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_EFFORT   ?= medium

# $(call synthesize,TOP,RTL,SDC,RESULTS,REPORTS)
synthesize = \
  SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' \
  SYNTH_RESULTS='$(4)' SYNTH_REPORTS='$(5)' \
  SYNTH_KIT_LIBS='$(KIT_LIBS_SLOW)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
  SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' THREADS=$(THREADS) \
  $(SYNTH) --run-record $(5)/synth.run.json $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 \
  || { tail -n 30 $(5)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# laypnr reads OpenROAD's Tcl. The run record makes a failed check at the end
# of a script fail the step.
LAYOUT         := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null)
LAYOUT_HOOKS   := $(TOOLS_DIR)layout_hooks.tcl
LAYOUT_HOOKS_TOP := $(TOOLS_DIR)layout_hooks_top.tcl
export LAYOUT_HOOKS

# $(call layout,SCRIPT,LOG)
layout = \
  $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -n 30 $(2); exit 1; }

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real folder with its inputs one folder below.
EQUIV          := eqcheck
EQUIV_WALL_S   ?= 1800

# $(call prove_equal,TOP,RTL,NETLIST,FOLDER,HINTS,CLOCKS,REMOVED_PORTS)
prove_equal = \
  rm -rf $(4) && mkdir -p $(4)/in && \
  $(SYNTH) ref --top $(1) $(foreach lib,$(KIT_LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) \
    $(foreach port,$(7),--remove-port $(port)) --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) \
    > $(4)/ref.log 2>&1 || { tail -n 20 $(4)/ref.log; exit 1; }; \
  python3 $(TOOLS_DIR)equivalence_job.py --netlist $(3) --folder $(4) --top $(1) --hints $(5) \
    --clocks '$(6)' --remove-ports '$(7)' --constants 'scan_en=0' --threads $(THREADS) \
    --wall $(EQUIV_WALL_S) --libs '$(KIT_LIBS_SLOW) $(MACRO_LIBS)' && \
  cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -n 15 eqcheck.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM            := poppy
SIM_THREADS    ?= 4

# $(call simulate,FILE_LIST,TOP,LOG) runs TOP in four states from the file
# list and fails on the bench's $$error or a failed assertion. Netlists run
# with their cells' specify blocks off.
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) -nospecify \
    --timescale 1ns/1ps > $(3) 2>&1

# -----------------------------------------------------------------------------
# Versions, for tools/README.rst
# -----------------------------------------------------------------------------
tool-versions:
	@$(SYNTH) --version
	@$(LAYOUT) --version
	@$(EQUIV) --version
	@$(SIM) --version

.PHONY: tool-versions
