# =============================================================================
# checks.mk : the project's own sign-off checks
# =============================================================================
# Included by the Makefile. Each check reads the final layouts of both levels
# by default; CHECKS_STAGE=3_place points them at the placed ones.

CHECKS_STAGE   ?= 6_final
CHECKS_THREADS ?= 4
CHECKS         := $(BUILD)/checks
CHECKS_OUT     := $(CHECKS)/$(CHECKS_STAGE)

# CHECKS_LAYOUTS holds the folders top and slice of the layouts to check.
CHECKS_LAYOUTS       ?= $(BUILD)
CHECKS_TOP_NETLIST   ?= $(CHECKS_LAYOUTS)/top/$(CHECKS_STAGE).v
CHECKS_SLICE_NETLIST ?= $(CHECKS_LAYOUTS)/slice/$(CHECKS_STAGE).v
CHECKS_TOP_DEF       ?= $(CHECKS_LAYOUTS)/top/$(CHECKS_STAGE).def
CHECKS_SLICE_DEF     ?= $(CHECKS_LAYOUTS)/slice/$(CHECKS_STAGE).def
CHECKS_TOP_SPEF      ?= $(CHECKS_LAYOUTS)/top/$(CHECKS_STAGE).spef
CHECKS_SLICE_SPEF    ?= $(CHECKS_LAYOUTS)/slice/$(CHECKS_STAGE).spef
CHECKS_SLICE_LEF     ?= $(CHECKS_LAYOUTS)/slice/abstract/bgs_slice.lef
CHECKS_BUMPS         ?= $(CHECKS_LAYOUTS)/top/2_floorplan.bumps.txt

VERILATOR      ?= verilator
STA            ?= sta
CHECKS_LEFS    := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(BANK_LEF) $(QUEUE_LEF) $(CHECKS_SLICE_LEF)

.PHONY: checks checks-fail flat-timing shift-sim four-state targets ir ir-maps \
        flat-timing-fails shift-sim-fails four-state-fails targets-fails ir-fails

checks: flat-timing shift-sim four-state targets ir
checks-fail: flat-timing-fails shift-sim-fails four-state-fails targets-fails ir-fails

# $(call require,CHECK,FILES) fails with a plain message for each missing input.
require = status=0; for file in $(2); do \
    [ -f "$$file" ] || { echo "$(1): FAIL missing input $$file"; status=1; }; done; exit $$status

# $(call input_stamp,NAME,FILES) keeps $(CHECKS_OUT)/NAME.inputs, which
# changes when one of FILES changes. Layouts and netlists are other stages'
# outputs: they are never prerequisites here, so that a check never starts
# the flow that makes them.
define input_stamp
$(CHECKS_OUT)/$(1).inputs: checks-force
	@mkdir -p $$(@D)
	@stat -c '%n %s %Y' $(2) > $$@.new 2>/dev/null || { rm -f $$@.new; echo "$(1): FAIL missing input"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: checks-force
checks-force:

$(eval $(call input_stamp,netlists,$(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST)))
$(eval $(call input_stamp,layouts,$(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_SLICE_LEF)))

# $(call expect_failure,CHECK,LOG,PATTERN) passes only when the check failed
# on its bad input with the expected message.
expect_failure = status=$$?; \
    if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then echo "$(1) failed on its bad input, as it must"; \
    else echo "$(1): gave $$status on its bad input, without '$(3)'"; tail -n 5 $(2); exit 1; fi

# =============================================================================
# Cell models for simulation
# =============================================================================
# Functions of the kit's cells come from their Liberty, and clock gates get a
# latch model. The SRAMs and the x1 clock gate use the project's models.
CHECKS_MODEL_FILES := sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v

$(CHECKS_OUT)/cells.v: $(CHECKS_OUT)/netlists.inputs scripts/cell_models.py $(CHECKS_MODEL_FILES)
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --libs $(call kit_libs,TT) --extra $(CHECKS_MODEL_FILES) \
	    --netlists $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) --output $@

# =============================================================================
# Shift simulation through every chain
# =============================================================================
# Each level's final netlist is shifted on its own: the slice alone, the top
# with each slice replaced by a stub of one register a chain, and the top
# linked with the slice netlists (flat). The flat run also dumps the shift
# activity for the IR check.
SHIFT          := $(CHECKS_OUT)/shift
SHIFT_LEVELS   := slice top flat
SHIFT_CYCLES   ?= 1200
SHIFT_WINDOW   ?= 40
SHIFT_SEED     ?= 1
SHIFT_INPUTS   := $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_LEFS)

# The netlists carry no timescale, and most of their nets have names that
# start with an underscore, which are traced only on request.
SHIFT_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --trace-vcd --trace-underscore -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j $(CHECKS_THREADS) --build-jobs $(CHECKS_THREADS)

# $(call shift_bench,LEVEL,TOP,FILES) builds the bench of one level.
shift_bench = mkdir -p $(SHIFT)/$(1); \
    echo '== shift-sim: building the $(1) bench on $(CHECKS_STAGE)'; \
    $(VERILATOR) $(SHIFT_VERILATOR_FLAGS) --top-module $(2) --Mdir $(SHIFT)/$(1)/bench $(3) \
        > $(SHIFT)/$(1)/build.log 2>&1 || { tail -n 20 $(SHIFT)/$(1)/build.log; exit 1; }

$(SHIFT)/flat/bench/Vshift_bench: rtl/bgs_pkg.sv scripts/shift_bench.sv $(CHECKS_OUT)/cells.v
	@$(call shift_bench,flat,shift_bench,rtl/bgs_pkg.sv scripts/shift_bench.sv $(CHECKS_TOP_NETLIST) \
	    $(CHECKS_SLICE_NETLIST) $(CHECKS_OUT)/cells.v $(CHECKS_MODEL_FILES))

$(SHIFT)/top/slice_stub.v: $(CHECKS_OUT)/netlists.inputs scripts/slice_stub.py
	@mkdir -p $(@D)
	@python3 scripts/slice_stub.py --netlist $(CHECKS_SLICE_NETLIST) --output $@

$(SHIFT)/top/bench/Vshift_bench: rtl/bgs_pkg.sv scripts/shift_bench.sv $(SHIFT)/top/slice_stub.v $(CHECKS_OUT)/cells.v
	@$(call shift_bench,top,shift_bench,rtl/bgs_pkg.sv scripts/shift_bench.sv $(CHECKS_TOP_NETLIST) \
	    $(SHIFT)/top/slice_stub.v $(CHECKS_OUT)/cells.v $(CHECKS_MODEL_FILES))

$(SHIFT)/slice/bench/Vshift_bench_slice: rtl/bgs_pkg.sv scripts/shift_bench_slice.sv $(CHECKS_OUT)/cells.v
	@$(call shift_bench,slice,shift_bench_slice,rtl/bgs_pkg.sv scripts/shift_bench_slice.sv \
	    $(CHECKS_SLICE_NETLIST) $(CHECKS_OUT)/cells.v $(CHECKS_MODEL_FILES))

$(SHIFT)/flat/samples.txt $(SHIFT)/flat/activity.vcd &: $(SHIFT)/flat/bench/Vshift_bench
	@echo '== shift-sim: flat, $(SHIFT_CYCLES) shift cycles, activity over the last $(SHIFT_WINDOW)'
	@$< +cycles=$(SHIFT_CYCLES) +activity_cycles=$(SHIFT_WINDOW) +seed=$(SHIFT_SEED) \
	    +samples=$(SHIFT)/flat/samples.txt +activity=$(SHIFT)/flat/activity.vcd \
	    > $(SHIFT)/flat/run.log 2>&1 || { tail -n 20 $(SHIFT)/flat/run.log; exit 1; }

$(SHIFT)/top/samples.txt: $(SHIFT)/top/bench/Vshift_bench
	@echo '== shift-sim: top with slice stubs, $(SHIFT_CYCLES) shift cycles'
	@$< +cycles=$(SHIFT_CYCLES) +seed=$(SHIFT_SEED) +samples=$@ \
	    > $(SHIFT)/top/run.log 2>&1 || { tail -n 20 $(SHIFT)/top/run.log; exit 1; }

$(SHIFT)/slice/samples.txt: $(SHIFT)/slice/bench/Vshift_bench_slice
	@echo '== shift-sim: slice alone, $(SHIFT_CYCLES) shift cycles'
	@$< +cycles=$(SHIFT_CYCLES) +seed=$(SHIFT_SEED) +samples=$@ \
	    > $(SHIFT)/slice/run.log 2>&1 || { tail -n 20 $(SHIFT)/slice/run.log; exit 1; }

# Each chain's flops and inversions, traced through the nets of the layouts
$(SHIFT)/%/chains.txt: $(CHECKS_OUT)/layouts.inputs scripts/scan_trace.py scripts/layout_data.py
	@mkdir -p $(@D)
	@python3 scripts/scan_trace.py --level $* --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) \
	    --lefs $(CHECKS_LEFS) --output $@

# $(call shift_level,LEVEL) checks every chain of one level.
shift_level = python3 scripts/shift_check.py --level $(1) --samples $(SHIFT)/$(1)/samples.txt \
    --package rtl/bgs_pkg.sv --chains $(SHIFT)/$(1)/chains.txt --report $(SHIFT)/$(1)/chains_report.txt \
    > $(SHIFT)/$(1)/report.txt; status=$$?; grep -h -E '^(FIGURE|MISS|shift-sim:)' $(SHIFT)/$(1)/report.txt; \
    grep -q '^shift-sim: PASS' $(SHIFT)/$(1)/report.txt || status=1

.PHONY: $(addprefix shift-sim-,$(SHIFT_LEVELS)) shift-sim-gates

$(addprefix shift-sim-,$(SHIFT_LEVELS)): shift-sim-%:
	@$(call require,shift-sim,$(SHIFT_INPUTS))
	@$(MAKE) --no-print-directory $(SHIFT)/$*/chains.txt $(SHIFT)/$*/samples.txt
	@$(call shift_level,$*); exit $$status

shift-sim:
	@$(call require,shift-sim,$(SHIFT_INPUTS))
	@status=0; for level in $(SHIFT_LEVELS); do \
	    $(MAKE) --no-print-directory shift-sim-$$level || status=1; done; \
	python3 scripts/shift_excerpt.py --stage $(CHECKS_STAGE) --netlists $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) \
	    --levels $(foreach level,$(SHIFT_LEVELS),$(level):$(SHIFT)/$(level)) \
	    --summary $(SHIFT)/summary.txt --excerpt $(SHIFT)/excerpt.txt || status=1; \
	cat $(SHIFT)/summary.txt 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "shift-sim: FAIL on at least one level"; exit 1; fi; \
	echo "shift-sim: PASS every chain of every level"

# A chain whose bit is flipped once, in chains of one flop each
shift-sim-fails:
	@mkdir -p $(CHECKS)/fails
	@python3 scripts/shift_check.py --samples tests/cases/shift_flipped_samples.txt --package tests/cases/shift_package.sv \
	    --chains tests/cases/shift_chains.txt --min-bits 16 > $(CHECKS)/fails/shift.log 2>&1; \
	$(call expect_failure,shift-sim,$(CHECKS)/fails/shift.log,MISS chain 13 )

# -----------------------------------------------------------------------------
# Clock gates in the shift path
# -----------------------------------------------------------------------------
# The slice netlist is shifted again with every scan flop behind an added
# clock gate whose functional enable is held low, so that only its test
# enable on scan_en lets the chains shift. The same netlist with one gate's
# test enable tied low must fail.
SHIFT_GATES := $(SHIFT)/gates

$(SHIFT_GATES)/%/slice.v: $(CHECKS_OUT)/netlists.inputs scripts/gate_insert.py
	@mkdir -p $(@D)
	@python3 scripts/gate_insert.py --netlist $(CHECKS_SLICE_NETLIST) --output $@ \
	    $(if $(filter broken,$*),--tie-off-first)

$(SHIFT_GATES)/%/samples.txt: $(SHIFT_GATES)/%/slice.v rtl/bgs_pkg.sv scripts/shift_bench_slice.sv $(CHECKS_OUT)/cells.v
	@echo '== shift-sim-gates: building the $* gated slice'
	@$(VERILATOR) $(SHIFT_VERILATOR_FLAGS) --top-module shift_bench_slice --Mdir $(SHIFT_GATES)/$*/bench \
	    rtl/bgs_pkg.sv scripts/shift_bench_slice.sv $(SHIFT_GATES)/$*/slice.v $(CHECKS_OUT)/cells.v \
	    $(CHECKS_MODEL_FILES) > $(SHIFT_GATES)/$*/build.log 2>&1 || { tail -n 20 $(SHIFT_GATES)/$*/build.log; exit 1; }
	@$(SHIFT_GATES)/$*/bench/Vshift_bench_slice +cycles=$(SHIFT_CYCLES) +seed=$(SHIFT_SEED) +samples=$@ \
	    > $(SHIFT_GATES)/$*/run.log 2>&1 || { tail -n 20 $(SHIFT_GATES)/$*/run.log; exit 1; }

shift-sim-gates:
	@$(call require,shift-sim-gates,$(SHIFT_INPUTS))
	@$(MAKE) --no-print-directory $(SHIFT)/slice/chains.txt $(SHIFT_GATES)/gated/samples.txt \
	    $(SHIFT_GATES)/broken/samples.txt
	@python3 scripts/shift_check.py --level slice --samples $(SHIFT_GATES)/gated/samples.txt \
	    --package rtl/bgs_pkg.sv --chains $(SHIFT)/slice/chains.txt > $(SHIFT_GATES)/gated.log 2>&1; \
	status=$$?; tail -n 1 $(SHIFT_GATES)/gated.log; \
	if [ $$status -ne 0 ]; then echo "shift-sim-gates: FAIL the gated slice does not shift"; exit 1; fi
	@python3 scripts/shift_check.py --level slice --samples $(SHIFT_GATES)/broken/samples.txt \
	    --package rtl/bgs_pkg.sv --chains $(SHIFT)/slice/chains.txt > $(SHIFT_GATES)/broken.log 2>&1; \
	$(call expect_failure,shift-sim-gates,$(SHIFT_GATES)/broken.log,^MISS chain)

# =============================================================================
# Flat sessions in the timer
# =============================================================================
# Each session reads both netlists, links the top and reads the SPEF of the
# top and of each slice instance, at one corner. The SRAM views are typical
# and serve both corners.
FLAT_LIBS_SLOW := $(KIT_LIBS_SLOW) $(BANK_LIB) $(QUEUE_LIB)
FLAT_LIBS_FAST := $(KIT_LIBS_FAST) $(BANK_LIB) $(QUEUE_LIB)
FLAT_INPUTS    := $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(TOP_SDC)

# $(call flat_sessions,SCRIPT,SESSIONS,FOLDER) runs mode_corner sessions side
# by side, one thread each, and writes FOLDER/SESSION.log and .txt.
flat_sessions = mkdir -p $(3); running=0; \
    for session in $(2); do \
        mode=$${session%_*}; corner=$${session\#*_}; libs='$(FLAT_LIBS_SLOW)'; \
        [ $$corner = fast ] && libs='$(FLAT_LIBS_FAST)'; \
        CHECKS_MODE=$$mode CHECKS_CORNER=$$corner CHECKS_LIBS="$$libs" CHECKS_SDC=$(TOP_SDC) \
        CHECKS_REPORT=$(3)/$$session CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
        CHECKS_SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) \
        CHECKS_SLICE_SPEF=$(CHECKS_SLICE_SPEF) \
            $(STA) -no_init -exit $(1) > $(3)/$$session.log 2>&1 & \
        running=$$((running + 1)); \
        if [ $$running -ge $(CHECKS_THREADS) ]; then wait -n; running=$$((running - 1)); fi; \
    done; wait

# =============================================================================
# Flat timing across the hierarchy
# =============================================================================
FLAT           := $(CHECKS_OUT)/flat_timing
FLAT_SESSIONS  := func_slow func_fast capture_slow capture_fast shift_slow shift_fast

flat-timing:
	@$(call require,flat-timing,$(FLAT_INPUTS))
	@echo '== flat-timing: $(words $(FLAT_SESSIONS)) sessions on $(CHECKS_STAGE)'
	@mkdir -p $(FLAT)
	@python3 scripts/scan_mux_proof.py --libs $(FLAT_LIBS_SLOW) $(FLAT_LIBS_FAST) \
	    --netlists $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) > $(FLAT)/scan_mux_proof.txt \
	    || { tail -n 1 $(FLAT)/scan_mux_proof.txt; echo "flat-timing: FAIL the shift-mode exception is not proved"; exit 1; }
	@tail -n 1 $(FLAT)/scan_mux_proof.txt
	@$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_SESSIONS),$(FLAT))
	@passed=0; for session in $(FLAT_SESSIONS); do \
	    grep -h -E '^(FIGURE|flat-timing:)' $(FLAT)/$$session.log || echo "flat-timing: FAIL $$session gave no verdict"; \
	    grep -q '^flat-timing: PASS' $(FLAT)/$$session.log && passed=$$((passed + 1)); \
	done; \
	if [ $$passed -ne $(words $(FLAT_SESSIONS)) ]; then \
	    echo "flat-timing: FAIL $$passed of $(words $(FLAT_SESSIONS)) sessions pass"; exit 1; fi; \
	echo "flat-timing: PASS every mode at both corners"

# Stand-in netlists without the slice's SPEF: the session must stop there.
flat-timing-fails:
	@mkdir -p $(CHECKS)/fails
	@CHECKS_MODE=func CHECKS_CORNER=slow CHECKS_LIBS='$(FLAT_LIBS_SLOW)' CHECKS_SDC=$(TOP_SDC) \
	    CHECKS_REPORT=$(CHECKS)/fails/flat CHECKS_TOP_NETLIST=tests/cases/flat_top.v \
	    CHECKS_SLICE_NETLIST=tests/cases/flat_slice.v CHECKS_TOP_SPEF=tests/cases/flat_top.spef \
	    CHECKS_SLICE_SPEF=tests/cases/flat_slice_missing.spef \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/fails/flat.log 2>&1; \
	$(call expect_failure,flat-timing,$(CHECKS)/fails/flat.log,FAIL no SPEF)
	@python3 scripts/scan_mux_proof.py --libs tests/cases/scan_mux_bad.lib > $(CHECKS)/fails/scan_mux_proof.txt; \
	$(call expect_failure,scan-mux-proof,$(CHECKS)/fails/scan_mux_proof.txt,still follows D)

# =============================================================================
# Layout targets
# =============================================================================
TARGETS        := $(CHECKS_OUT)/targets
SKEW_SESSIONS  := func_slow func_fast shift_slow shift_fast

# The spare-cell plan of each level comes from its settings, the cluster mix
# from the flow's common file.
CHECKS_TOP_SETTINGS   ?= flow/top/settings.tcl
CHECKS_SLICE_SETTINGS ?= flow/slice/settings.tcl
CHECKS_SPARES         ?= flow/common/spares.tcl
TARGETS_PLAN   := --top-settings $(CHECKS_TOP_SETTINGS) --slice-settings $(CHECKS_SLICE_SETTINGS) \
                  --spares $(CHECKS_SPARES)
TARGETS_INPUTS := $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_LEFS) $(FLAT_INPUTS) \
                  $(CHECKS_TOP_SETTINGS) $(CHECKS_SLICE_SETTINGS) $(CHECKS_SPARES)

targets:
	@$(call require,targets,$(TARGETS_INPUTS))
	@echo '== targets: clock arrivals in $(words $(SKEW_SESSIONS)) flat sessions on $(CHECKS_STAGE)'
	@$(call flat_sessions,scripts/clock_skew.tcl,$(SKEW_SESSIONS),$(TARGETS))
	@python3 scripts/targets.py --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) $(TARGETS_PLAN) \
	    --lefs $(CHECKS_LEFS) --skew $(foreach session,$(SKEW_SESSIONS),$(TARGETS)/$(session).log) \
	    | tee $(TARGETS)/report.txt; exit $${PIPESTATUS[0]}

# A slice whose cells are mostly SLVT, and no clock gate in either level;
# the same slice with its first flop renamed as a spare, which leaves a spare
# in a chain and on no tie; a slice setting without spare_reach; and the
# layouts of CHECKS_STAGE with a slice reach of 1 um and the top's first
# spare flop taken out, which leaves its cluster short of the mix.
TARGETS_FAILS := $(CHECKS)/fails/targets

targets-fails:
	@$(call require,targets,$(CHECKS_TOP_SETTINGS) $(CHECKS_SLICE_SETTINGS) $(CHECKS_SPARES))
	@mkdir -p $(TARGETS_FAILS)
	@python3 scripts/targets.py --top-def tests/cases/targets_top.def --slice-def tests/cases/targets_slice.def \
	    $(TARGETS_PLAN) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) > $(TARGETS_FAILS)/cells.log 2>&1; \
	$(call expect_failure,targets,$(TARGETS_FAILS)/cells.log,^FAIL slvt_share); \
	grep -q '^FAIL clock_gates' $(TARGETS_FAILS)/cells.log \
	    || { echo "targets: no clock-gate miss on a layout without clock gates"; exit 1; }
	@sed 's/flop_a/spare_0_0/g' tests/cases/targets_slice.def > $(TARGETS_FAILS)/slice_spare_in_chain.def
	@python3 scripts/targets.py --top-def tests/cases/targets_top.def \
	    --slice-def $(TARGETS_FAILS)/slice_spare_in_chain.def $(TARGETS_PLAN) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	    > $(TARGETS_FAILS)/spare_in_chain.log 2>&1; \
	$(call expect_failure,targets (a spare in a chain),$(TARGETS_FAILS)/spare_in_chain.log,^FAIL spare_scan: 1 spares in chains); \
	grep -q '^FAIL spare_ties slice: .*spare_0_0/CLK is not on a low tie' $(TARGETS_FAILS)/spare_in_chain.log \
	    || { echo "targets: no tie miss on a spare flop whose clock is not tied low"; exit 1; }
	@grep -v '^set spare_reach ' $(CHECKS_SLICE_SETTINGS) > $(TARGETS_FAILS)/slice_settings.tcl
	@python3 scripts/targets.py --top-def tests/cases/targets_top.def --slice-def tests/cases/targets_slice.def \
	    --top-settings $(CHECKS_TOP_SETTINGS) --slice-settings $(TARGETS_FAILS)/slice_settings.tcl \
	    --spares $(CHECKS_SPARES) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) > $(TARGETS_FAILS)/settings.log 2>&1; \
	$(call expect_failure,targets (a missing setting),$(TARGETS_FAILS)/settings.log,no line .set spare_reach.)
	@$(call require,targets,$(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_LEFS))
	@sed '0,/^ *- spare_[0-9]*_[0-9]* DFFHQN/{//d}' $(CHECKS_TOP_DEF) > $(TARGETS_FAILS)/top_spare_removed.def
	@echo '== targets-fails: $(CHECKS_STAGE) layouts, slice reach 1 um, first spare flop of the top taken out'
	@python3 scripts/targets.py --top-def $(TARGETS_FAILS)/top_spare_removed.def --slice-def $(CHECKS_SLICE_DEF) \
	    $(TARGETS_PLAN) --set slice.spare_reach=1.0 --lefs $(CHECKS_LEFS) > $(TARGETS_FAILS)/spares.log 2>&1; \
	$(call expect_failure,targets (a slice reach of 1 um),$(TARGETS_FAILS)/spares.log,^FAIL spare_reach slice); \
	grep -q '^FAIL spare_clusters top: .* has ' $(TARGETS_FAILS)/spares.log \
	    || { echo "targets: no cluster miss on a top with a spare cell taken out"; exit 1; }; \
	grep -q '^PASS spare_clusters slice' $(TARGETS_FAILS)/spares.log \
	    || { echo "targets: the slice's clusters fail as given, so the top's miss does not test the mix"; exit 1; }
	@rm -f $(TARGETS_FAILS)/top_spare_removed.def

# =============================================================================
# Four-state simulation of the reset
# =============================================================================
# The simulator runs in its four-state mode through the make function
# simulate of the tool layer: $(call simulate,FILE_LIST,TOP,LOG), which must
# fail on an error message of the bench. The bench runs on the RTL and on
# the netlists of CHECKS_STAGE.
FOUR_STATE       := $(CHECKS_OUT)/four_state
FOUR_STATE_RTL   := $(TOP_RTL) $(filter-out $(TOP_RTL),$(SLICE_RTL))
FOUR_STATE_INPUTS := $(FOUR_STATE_RTL) $(CHECKS_MODEL_FILES) $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST)

# $(call four_state_run,NAME,FILES,LOG) runs the reset bench on FILES, with
# the enable check bound to each clock-gate cell that FILES instantiate.
four_state_run = grep -ohE '^\s*ICG\w+' $(2) | tr -d ' \t' | sort -u \
        | sed 's/.*/bind & clock_gate_check u_enable_check (.CLK(CLK), .ENA(ENA));/' > $(FOUR_STATE)/$(1)_gates.sv; \
    printf '%s\n' $(2) $(FOUR_STATE)/$(1)_gates.sv scripts/reset_bench.sv > $(FOUR_STATE)/$(1).f; \
    $(call simulate,$(FOUR_STATE)/$(1).f,reset_bench,$(3)); status=$$?; \
    grep -h -e '^four-state:' -e 'is unknown' $(3) | sed 's/ at [0-9.]* ns//' | sort | uniq -c | sort -rn | head -n 8; \
    if [ $$status -ne 0 ] || ! grep -q '^four-state: PASS' $(3); then echo "four-state: FAIL on the $(1)"; exit 1; fi

four-state:
	@$(call require,four-state,$(FOUR_STATE_INPUTS))
	@$(if $(value simulate),true,echo "four-state: FAIL the tool layer has no simulate function"; exit 1)
	@$(MAKE) --no-print-directory $(CHECKS_OUT)/cells.v
	@mkdir -p $(FOUR_STATE)
	@status=0; \
	( $(call four_state_run,rtl,$(FOUR_STATE_RTL) $(CHECKS_MODEL_FILES),$(FOUR_STATE)/rtl.log) ) || status=1; \
	( $(call four_state_run,netlist,rtl/bgs_pkg.sv $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_OUT)/cells.v \
	    $(CHECKS_MODEL_FILES),$(FOUR_STATE)/netlist.log) ) || status=1; \
	exit $$status

# A stand-in top whose offs_tready has no reset, and one whose clock gate
# takes its enable from a register without reset
four-state-fails:
	@mkdir -p $(CHECKS)/fails $(FOUR_STATE)
	@$(if $(value simulate),true,echo "four-state: FAIL the tool layer has no simulate function"; exit 1)
	@( $(call four_state_run,bad_input,rtl/bgs_pkg.sv tests/cases/four_state_top.sv,$(CHECKS)/fails/four_state.log) ) \
	    > $(CHECKS)/fails/four_state.summary 2>&1; \
	$(call expect_failure,four-state,$(CHECKS)/fails/four_state.log,offs_tready bit 0 is unknown)
	@( $(call four_state_run,bad_gate,rtl/bgs_pkg.sv tests/cases/four_state_gate_top.sv sim/ICGx1_ASAP7_75t_R.v,$(CHECKS)/fails/four_state_gate.log) ) \
	    > $(CHECKS)/fails/four_state_gate.summary 2>&1; \
	$(call expect_failure,four-state,$(CHECKS)/fails/four_state_gate.log,u_hold_clock_gate.u_enable_check is unknown)

# =============================================================================
# Static IR drop against the requirement
# =============================================================================
# Functional activity comes from the testbench's workload on the netlists of
# CHECKS_STAGE, over a window of sustained sampling. Shift activity comes
# from the last cycles of the flat shift simulation.
IR                 := $(CHECKS_OUT)/ir
WORKLOAD           := $(CHECKS_OUT)/workload
WORKLOAD_START_NS  ?= 6000
WORKLOAD_NS        ?= 1000
IR_LIBS            := $(call kit_libs,TT) $(BANK_LIB) $(QUEUE_LIB)
IR_SUPPLY          ?= 0.7
IR_BUMP_SIZE       ?= 1.6
# Each level's share of the 3% at 1.0 times the power, by mode (doc/plan.rst
# section 7.2): the top and a slice are judged on their own besides the sum.
IR_SHARES_func     ?= --top-share-pct 1.8 --slice-share-pct 0.6
IR_SHARES_shift    ?= --top-share-pct 1.8 --slice-share-pct 0.6
IR_INPUTS          := $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_TOP_SPEF) $(CHECKS_SLICE_SPEF) \
                      $(CHECKS_BUMPS) $(CHECKS_LEFS) $(SHIFT_INPUTS)
WORKLOAD_FILES     := rtl/bgs_pkg.sv tb/bgs_tb_pkg.sv tb/bgs_tb.sv scripts/activity_window.sv

$(WORKLOAD)/bench/Vbgs_tb: $(WORKLOAD_FILES) $(CHECKS_OUT)/cells.v
	@mkdir -p $(WORKLOAD)
	@echo '== ir: building the workload bench on $(CHECKS_STAGE)'
	@$(VERILATOR) $(SHIFT_VERILATOR_FLAGS) --top-module bgs_tb --Mdir $(WORKLOAD)/bench $(WORKLOAD_FILES) \
	    $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_OUT)/cells.v $(CHECKS_MODEL_FILES) \
	    > $(WORKLOAD)/build.log 2>&1 || { tail -n 20 $(WORKLOAD)/build.log; exit 1; }

$(WORKLOAD)/activity.vcd $(WORKLOAD)/run.log &: $(WORKLOAD)/bench/Vbgs_tb
	@echo '== ir: workload from $(WORKLOAD_START_NS) ns for $(WORKLOAD_NS) ns'
	@$(WORKLOAD)/bench/Vbgs_tb +test=workload +activity_start_ns=$(WORKLOAD_START_NS) \
	    +activity_ns=$(WORKLOAD_NS) +activity=$(WORKLOAD)/activity.vcd > $(WORKLOAD)/run.log 2>&1 \
	    || { tail -n 20 $(WORKLOAD)/run.log; exit 1; }
	@grep 'activity window' $(WORKLOAD)/run.log

IR_ARGUMENTS = --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) --top-spef $(CHECKS_TOP_SPEF) \
    --slice-spef $(CHECKS_SLICE_SPEF) --lefs $(CHECKS_LEFS) --libs $(IR_LIBS) --rc $(KIT_RC) \
    --bumps $(CHECKS_BUMPS) --bump-size $(IR_BUMP_SIZE) --supply $(IR_SUPPLY) --threads $(CHECKS_THREADS) \
    --out $(IR)
IR_FUNC_SOURCE  = the testbench workload test (sustained sampling with fills) on the $(CHECKS_STAGE) netlists, \
    dumped from $(WORKLOAD_START_NS) ns for $(WORKLOAD_NS) ns
IR_SHIFT_SOURCE = the flat shift simulation with random fill (seed $(SHIFT_SEED)) on the $(CHECKS_STAGE) \
    netlists, the last $(SHIFT_WINDOW) of $(SHIFT_CYCLES) periods of 5 ns, the worst 1 ns slot of each phase

# $(call ir_mode,MODE,DUMP,ROOT,SOURCE_VARIABLE,OPTIONS) judges one mode and draws its drop map.
ir_mode = python3 scripts/ir.py --mode $(1) --vcd $(2) --root $(3) --source '$(strip $($(4)))' $(5) \
    $(IR_SHARES_$(1)) $(IR_ARGUMENTS) | tee $(IR)/$(1).txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
    if [ -f $(IR)/$(1)_summary.json ]; then \
        python3 scripts/drop_map.py --summary $(IR)/$(1)_summary.json --output $(IR)/$(1)_drop.png \
        || { echo "ir: FAIL no drop map of $(1)"; status=1; }; \
        python3 scripts/drop_map.py --summary $(IR)/$(1)_summary.json --slice worst \
            --output $(IR)/$(1)_slice_drop.png || { echo "ir: FAIL no slice drop map of $(1)"; status=1; }; fi

ir:
	@$(call require,ir,$(IR_INPUTS))
	@$(MAKE) --no-print-directory $(WORKLOAD)/activity.vcd $(SHIFT)/flat/activity.vcd
	@mkdir -p $(IR)
	@rm -f $(IR)/func_summary.json $(IR)/shift_summary.json
	@status=0; \
	$(call ir_mode,func,$(WORKLOAD)/activity.vcd,bgs_tb.dut,IR_FUNC_SOURCE,--run-log $(WORKLOAD)/run.log); \
	$(call ir_mode,shift,$(SHIFT)/flat/activity.vcd,shift_bench.dut,IR_SHIFT_SOURCE); \
	ls -l $(IR)/*_drop.png $(IR)/*_excerpt.txt 2>/dev/null; \
	exit $$status

# Drop maps again from the last summaries, of both levels and of the worst
# slice's rails alone
ir-maps:
	@for mode in func shift; do \
	    python3 scripts/drop_map.py --summary $(IR)/$${mode}_summary.json --output $(IR)/$${mode}_drop.png \
	    || exit 1; \
	    python3 scripts/drop_map.py --summary $(IR)/$${mode}_summary.json --slice worst \
	        --output $(IR)/$${mode}_slice_drop.png || exit 1; done

# A workload window that holds almost no fused beats, and the drops of the
# release's worst shift window, whose sum is within 3% while u_slice3's VSS
# drop is over a slice's share
ir-fails:
	@mkdir -p $(CHECKS)/fails
	@python3 scripts/ir.py --mode func --vcd tests/cases/ir_idle_workload.log --root bgs_tb.dut \
	    --run-log tests/cases/ir_idle_workload.log --top-def tests/cases/targets_top.def \
	    --slice-def tests/cases/targets_slice.def --top-spef tests/cases/flat_top.spef \
	    --slice-spef tests/cases/flat_top.spef --lefs $(KIT_TECH_LEF) --libs $(BANK_LIB) --rc $(KIT_RC) \
	    --bumps tests/cases/ir_bumps.txt --out $(CHECKS)/fails/ir > $(CHECKS)/fails/ir.log 2>&1; \
	$(call expect_failure,ir,$(CHECKS)/fails/ir.log,not sustained sampling)
	@python3 scripts/ir.py --mode shift --judge tests/cases/ir_slice_over_share.json $(IR_SHARES_shift) \
	    > $(CHECKS)/fails/ir_share.log 2>&1; \
	$(call expect_failure,ir (a level over its share),$(CHECKS)/fails/ir_share.log,^FAIL ir shift VSS slice: u_slice3); \
	grep -q '^PASS ir shift VSS: ' $(CHECKS)/fails/ir_share.log \
	    || { echo "ir: the share case's sum is not within the limit, so it does not test the share"; exit 1; }
