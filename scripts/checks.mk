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
CHECKS_TOP_CHAINS    ?= $(BUILD)/top/scan_chains.txt
CHECKS_SLICE_CHAINS  ?= $(BUILD)/slice/scan_chains.txt
CHECKS_SLICE_LEF     ?= $(BUILD)/slice/abstract/bgs_slice.lef
CHECKS_BUMPS         ?= $(BUILD)/top/2_floorplan.bumps.txt

VERILATOR      ?= verilator
STA            ?= sta

.PHONY: shift-sim shift-sim-fails

# $(call require,CHECK,FILES) fails with a plain message for each missing input.
require = status=0; for file in $(2); do \
    [ -f "$$file" ] || { echo "$(1): FAIL missing input $$file"; status=1; }; done; exit $$status

# $(call expect_failure,CHECK,LOG,PATTERN) passes only when the check failed
# on its bad input with the expected message.
expect_failure = status=$$?; \
    if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then echo "$(1) failed on its bad input, as it must"; \
    else echo "$(1): gave $$status on its bad input, without '$(3)'"; tail -n 5 $(2); exit 1; fi

# =============================================================================
# Cell models for simulation
# =============================================================================
# Functions of the kit's cells come from their Liberty. The clock gate and the
# macros use the project's models.
CHECKS_MODEL_FILES := sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v

$(CHECKS_OUT)/cells.v: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) scripts/cell_models.py $(CHECKS_MODEL_FILES)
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
SHIFT_INPUTS   := $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_CHAINS) $(CHECKS_SLICE_CHAINS)

# The netlists carry no timescale, and their cells are judged by Liberty.
SHIFT_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --trace-vcd -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j $(CHECKS_THREADS) --build-jobs $(CHECKS_THREADS)

$(SHIFT)/bench/Vshift_bench: scripts/shift_bench.sv $(CHECKS_OUT)/cells.v $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST)
	@mkdir -p $(SHIFT)
	@echo '== shift-sim: building the bench on $(CHECKS_STAGE)'
	@$(VERILATOR) $(SHIFT_VERILATOR_FLAGS) --top-module shift_bench --Mdir $(SHIFT)/bench \
	    scripts/shift_bench.sv $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_OUT)/cells.v \
	    $(CHECKS_MODEL_FILES) > $(SHIFT)/build.log 2>&1 || { tail -n 20 $(SHIFT)/build.log; exit 1; }

$(SHIFT)/samples.txt $(SHIFT)/activity.vcd &: $(SHIFT)/bench/Vshift_bench
	@echo '== shift-sim: $(SHIFT_CYCLES) shift cycles, activity over the last $(SHIFT_WINDOW)'
	@$(SHIFT)/bench/Vshift_bench +cycles=$(SHIFT_CYCLES) +activity_cycles=$(SHIFT_WINDOW) \
	    +seed=$(SHIFT_SEED) +samples=$(SHIFT)/samples.txt +activity=$(SHIFT)/activity.vcd \
	    > $(SHIFT)/run.log 2>&1 || { tail -n 20 $(SHIFT)/run.log; exit 1; }

shift-sim:
	@$(call require,shift-sim,$(SHIFT_INPUTS))
	@$(MAKE) --no-print-directory $(SHIFT)/samples.txt
	@python3 scripts/shift_check.py --samples $(SHIFT)/samples.txt --package rtl/bgs_pkg.sv \
	    --top-chains $(CHECKS_TOP_CHAINS) --slice-chains $(CHECKS_SLICE_CHAINS) | tee $(SHIFT)/report.txt; \
	    exit $${PIPESTATUS[0]}

# A chain whose bit is flipped once, in chains of one flop each
shift-sim-fails:
	@mkdir -p $(CHECKS)/fails
	@python3 scripts/shift_check.py --samples tests/cases/shift_flipped_samples.txt --package rtl/bgs_pkg.sv \
	    --top-chains tests/cases/shift_top_chains.txt --slice-chains tests/cases/shift_slice_chains.txt \
	    --min-bits 16 > $(CHECKS)/fails/shift.log 2>&1; \
	$(call expect_failure,shift-sim,$(CHECKS)/fails/shift.log,MISS chain 13 )
