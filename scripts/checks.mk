# =============================================================================
# checks.mk : the project's own sign-off checks
# =============================================================================
# Included by the Makefile. Each check reads the final layouts of both levels
# by default; CHECKS_STAGE=3_place points them at the placed ones.

CHECKS_STAGE   ?= 6_final
CHECKS_THREADS ?= 4
CHECKS         := $(BUILD)/checks
CHECKS_OUT     := $(CHECKS)/$(CHECKS_STAGE)

CHECKS_TOP_NETLIST   ?= $(BUILD)/top/$(CHECKS_STAGE).v
CHECKS_SLICE_NETLIST ?= $(BUILD)/slice/$(CHECKS_STAGE).v
CHECKS_TOP_DEF       ?= $(BUILD)/top/$(CHECKS_STAGE).def
CHECKS_SLICE_DEF     ?= $(BUILD)/slice/$(CHECKS_STAGE).def
CHECKS_TOP_SPEF      ?= $(BUILD)/top/$(CHECKS_STAGE).spef
CHECKS_SLICE_SPEF    ?= $(BUILD)/slice/$(CHECKS_STAGE).spef
CHECKS_SLICE_LEF     ?= $(BUILD)/slice/abstract/bgs_slice.lef
CHECKS_BUMPS         ?= $(BUILD)/top/2_floorplan.bumps.txt

VERILATOR      ?= verilator
STA            ?= sta
CHECKS_LEFS    := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(BANK_LEF) $(QUEUE_LEF) $(CHECKS_SLICE_LEF)

.PHONY: checks checks-fail flat-timing shift-sim four-state targets ir \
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
SHIFT          := $(CHECKS_OUT)/shift
SHIFT_CYCLES   ?= 1200
SHIFT_WINDOW   ?= 40
SHIFT_SEED     ?= 1
SHIFT_INPUTS   := $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_LEFS)

# The netlists carry no timescale, and most of their nets have names that
# start with an underscore, which are traced only on request.
SHIFT_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --trace-vcd --trace-underscore -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j $(CHECKS_THREADS) --build-jobs $(CHECKS_THREADS)

$(SHIFT)/bench/Vshift_bench: rtl/bgs_pkg.sv scripts/shift_bench.sv $(CHECKS_OUT)/cells.v
	@mkdir -p $(SHIFT)
	@echo '== shift-sim: building the bench on $(CHECKS_STAGE)'
	@$(VERILATOR) $(SHIFT_VERILATOR_FLAGS) --top-module shift_bench --Mdir $(SHIFT)/bench \
	    rtl/bgs_pkg.sv scripts/shift_bench.sv $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_OUT)/cells.v \
	    $(CHECKS_MODEL_FILES) > $(SHIFT)/build.log 2>&1 || { tail -n 20 $(SHIFT)/build.log; exit 1; }

$(SHIFT)/samples.txt $(SHIFT)/activity.vcd &: $(SHIFT)/bench/Vshift_bench
	@echo '== shift-sim: $(SHIFT_CYCLES) shift cycles, activity over the last $(SHIFT_WINDOW)'
	@$(SHIFT)/bench/Vshift_bench +cycles=$(SHIFT_CYCLES) +activity_cycles=$(SHIFT_WINDOW) \
	    +seed=$(SHIFT_SEED) +samples=$(SHIFT)/samples.txt +activity=$(SHIFT)/activity.vcd \
	    > $(SHIFT)/run.log 2>&1 || { tail -n 20 $(SHIFT)/run.log; exit 1; }

# Each chain's flops and inversions, traced through the nets of both layouts
$(CHECKS_OUT)/chains.txt: $(CHECKS_OUT)/layouts.inputs scripts/scan_trace.py scripts/layout_data.py
	@mkdir -p $(@D)
	@python3 scripts/scan_trace.py --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) \
	    --lefs $(CHECKS_LEFS) --output $@

shift-sim:
	@$(call require,shift-sim,$(SHIFT_INPUTS))
	@$(MAKE) --no-print-directory $(CHECKS_OUT)/chains.txt $(SHIFT)/samples.txt
	@python3 scripts/shift_check.py --samples $(SHIFT)/samples.txt --package rtl/bgs_pkg.sv \
	    --chains $(CHECKS_OUT)/chains.txt | tee $(SHIFT)/report.txt; exit $${PIPESTATUS[0]}

# A chain whose bit is flipped once, in chains of one flop each
shift-sim-fails:
	@mkdir -p $(CHECKS)/fails
	@python3 scripts/shift_check.py --samples tests/cases/shift_flipped_samples.txt --package tests/cases/shift_package.sv \
	    --chains tests/cases/shift_chains.txt --min-bits 16 > $(CHECKS)/fails/shift.log 2>&1; \
	$(call expect_failure,shift-sim,$(CHECKS)/fails/shift.log,MISS chain 13 )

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
TARGETS_INPUTS := $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_LEFS) $(FLAT_INPUTS)

targets:
	@$(call require,targets,$(TARGETS_INPUTS))
	@echo '== targets: clock arrivals in $(words $(SKEW_SESSIONS)) flat sessions on $(CHECKS_STAGE)'
	@$(call flat_sessions,scripts/clock_skew.tcl,$(SKEW_SESSIONS),$(TARGETS))
	@python3 scripts/targets.py --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) \
	    --lefs $(CHECKS_LEFS) --skew $(foreach session,$(SKEW_SESSIONS),$(TARGETS)/$(session).log) \
	    | tee $(TARGETS)/report.txt; exit $${PIPESTATUS[0]}

# A slice whose cells are mostly SLVT
targets-fails:
	@mkdir -p $(CHECKS)/fails
	@python3 scripts/targets.py --top-def tests/cases/targets_top.def --slice-def tests/cases/targets_slice.def \
	    --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) > $(CHECKS)/fails/targets.log 2>&1; \
	$(call expect_failure,targets,$(CHECKS)/fails/targets.log,^FAIL slvt_share)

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

# $(call four_state_run,NAME,FILES,LOG) runs the reset bench on FILES.
four_state_run = printf '%s\n' $(2) scripts/reset_bench.sv > $(FOUR_STATE)/$(1).f; \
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

# A stand-in top whose offs_tready has no reset
four-state-fails:
	@mkdir -p $(CHECKS)/fails $(FOUR_STATE)
	@$(if $(value simulate),true,echo "four-state: FAIL the tool layer has no simulate function"; exit 1)
	@( $(call four_state_run,bad_input,rtl/bgs_pkg.sv tests/cases/four_state_top.sv,$(CHECKS)/fails/four_state.log) ) \
	    > $(CHECKS)/fails/four_state.summary 2>&1; \
	$(call expect_failure,four-state,$(CHECKS)/fails/four_state.log,offs_tready bit 0 is unknown)

# =============================================================================
# Static IR drop against the requirement
# =============================================================================
# Functional activity comes from the testbench's workload on the netlists of
# CHECKS_STAGE, over a window of sustained sampling; shift activity from the
# shift simulation's last cycles.
IR                 := $(CHECKS_OUT)/ir
WORKLOAD           := $(CHECKS_OUT)/workload
WORKLOAD_START_NS  ?= 6000
WORKLOAD_NS        ?= 1000
IR_LIBS            := $(call kit_libs,TT) $(BANK_LIB) $(QUEUE_LIB)
IR_SUPPLY          ?= 0.7
IR_BUMP_SIZE       ?= 1.6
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

ir:
	@$(call require,ir,$(IR_INPUTS))
	@$(MAKE) --no-print-directory $(WORKLOAD)/activity.vcd $(SHIFT)/activity.vcd
	@mkdir -p $(IR)
	@status=0; \
	python3 scripts/ir.py --mode func --vcd $(WORKLOAD)/activity.vcd --root bgs_tb.dut \
	    --run-log $(WORKLOAD)/run.log $(IR_ARGUMENTS) | tee $(IR)/func.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/ir.py --mode shift --vcd $(SHIFT)/activity.vcd --root shift_bench.dut \
	    $(IR_ARGUMENTS) | tee $(IR)/shift.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# A workload window that holds almost no fused beats
ir-fails:
	@mkdir -p $(CHECKS)/fails
	@python3 scripts/ir.py --mode func --vcd tests/cases/ir_idle_workload.log --root bgs_tb.dut \
	    --run-log tests/cases/ir_idle_workload.log --top-def tests/cases/targets_top.def \
	    --slice-def tests/cases/targets_slice.def --top-spef tests/cases/flat_top.spef \
	    --slice-spef tests/cases/flat_top.spef --lefs $(KIT_TECH_LEF) --libs $(BANK_LIB) --rc $(KIT_RC) \
	    --bumps tests/cases/ir_bumps.txt --out $(CHECKS)/fails/ir > $(CHECKS)/fails/ir.log 2>&1; \
	$(call expect_failure,ir,$(CHECKS)/fails/ir.log,not sustained sampling)
