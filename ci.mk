# =============================================================================
# ci.mk : targets run on every landing
# =============================================================================
# Included by the Makefile. 'make ci' is the project's test command.

SIGNOFF     ?= signoff
CI_OUT      := $(BUILD)/signoff

.PHONY: ci ci-function ci-layout test test-model function-top function-slice probes early-slice early-top

# The function runs and the layout runs share nothing, so they go side by
# side; the function log is printed once both have ended.
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) ci-function > $(BUILD)/ci-function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) ci-layout || status=1; \
	wait $$function || status=1; \
	cat $(BUILD)/ci-function.log; \
	if [ $$status -ne 0 ]; then echo 'ci: a part failed, see above'; fi; exit $$status

# The model tests and the two levels' function runs go side by side too; each
# part's output is printed whole when it ends.
ci-function:
	@$(MAKE) --output-sync=target -j4 test-model function-top function-slice probes

ci-layout: ci-flow ci-equivalence check-floorplan check-floorplan-fails early-slice early-top

test: test-model function-top

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------
test-model:
	python3 -m pytest -q model

# -----------------------------------------------------------------------------
# Function: design, bench, coverage and mutants at the top, design, bench
# and coverage in place for the slice
# -----------------------------------------------------------------------------
function-top:
	$(SIGNOFF) run signoff/bgs_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_function

function-slice:
	$(SIGNOFF) run signoff/bgs_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci_slice_function

# -----------------------------------------------------------------------------
# Probes inside the design, outside the sign-off bench
# -----------------------------------------------------------------------------
# The bench with the probes below bound in. Each run
# must print BENCH PASS with no BENCH FAIL or error, and a probe's $$error
# stops it.
PROBE_DIR   := $(BUILD)/probe
PROBE_RUNS  := workload random,seed=1 shared_alias cases
PROBE_FILES := rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
    rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb.sv tb/router_probe.sv tb/reserve_probe.sv tb/alias_probe.sv

probes:
	@mkdir -p $(PROBE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb -Mdir $(PROBE_DIR)/obj $(PROBE_FILES) \
	    > $(PROBE_DIR)/build.log 2>&1 || { tail -n 20 $(PROBE_DIR)/build.log; exit 1; }
	@status=0; for run in $(PROBE_RUNS); do \
	    args=$$(echo "+test=$$run" | sed 's/,/ +/'); log=$(PROBE_DIR)/$$(echo $$run | tr ',=' '__').log; \
	    $(PROBE_DIR)/obj/Vbgs_tb $$args +period_ns=0.943 > $$log 2>&1; code=$$?; \
	    grep -h "reserve probe:\|alias probe:\|tile resets" $$log; \
	    if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error" $$log; then \
	        echo "probes: $$run failed (exit $$code)"; tail -n 5 $$log; status=1; \
	    else echo "probes: $$run passed"; fi; \
	done; exit $$status

# The third top with the slice port, fill wait and commit probes bound in,
# on the frame that repeat_frames repeats, where every fill place holds due
# words, on model_frame, and on the ring resets across a commit, whose fills
# are never held back. Each run must print BENCH PASS with no BENCH FAIL or
# error. The stimulus writer records model_frame's stimulus, and the cycle
# model replaying it must give the spacing of fused beats that the bench
# measured against its typed-in figures.
DIRECTED_DIR   := $(BUILD)/directed
DIRECTED_RUNS  := repeat_frames model_frame ring_reset_commit ring_reset_rerequest
DIRECTED_FILES := rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
    rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb_directed.sv \
    tb/slice_port_probe.sv tb/fill_wait_probe.sv tb/stimulus_writer.sv tb/commit_probe.sv

.PHONY: directed-probes
probes: directed-probes

directed-probes:
	@rm -rf $(DIRECTED_DIR)/stimulus; mkdir -p $(DIRECTED_DIR)/stimulus
	verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb_directed -Mdir $(DIRECTED_DIR)/obj $(DIRECTED_FILES) \
	    > $(DIRECTED_DIR)/build.log 2>&1 || { tail -n 20 $(DIRECTED_DIR)/build.log; exit 1; }
	@status=0; for run in $(DIRECTED_RUNS); do \
	    log=$(DIRECTED_DIR)/$$run.log; extra=; \
	    if [ $$run = model_frame ]; then extra=+stimulus_dir=$(DIRECTED_DIR)/stimulus; fi; \
	    case $$run in ring_reset_*) extra=+no_due_fills;; esac; \
	    $(DIRECTED_DIR)/obj/Vbgs_tb_directed +test=$$run +period_ns=0.943 $$extra > $$log 2>&1; code=$$?; \
	    grep -h "probe:\|^ring_reset_" $$log; \
	    if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error" $$log; then \
	        echo "directed-probes: $$run failed (exit $$code)"; tail -n 5 $$log; status=1; \
	    else echo "directed-probes: $$run passed"; fi; \
	done; exit $$status
	@python3 model/rate_model.py $(DIRECTED_DIR)/stimulus --fused > $(DIRECTED_DIR)/model.log 2>&1 \
	    || { cat $(DIRECTED_DIR)/model.log; exit 1; }; \
	bench=$$(grep -h "^FIGURE model_frame" $(DIRECTED_DIR)/model_frame.log); \
	model=$$(sed -n 's/^rtl: //p' $(DIRECTED_DIR)/model.log); \
	if [ -z "$$model" ] || [ "$$bench" != "$$model" ]; then \
	    echo "directed-probes: the bench measured"; echo "$$bench"; echo "and the cycle model gives"; echo "$$model"; exit 1; \
	fi; echo "directed-probes: the cycle model gives the spacing of model_frame that the bench holds"

# The tile_reset run queues two configurations for one node in the locked
# bench's model, since a slice reads idle right after the frame start's
# commit. Verilator 5.046 keeps only the last entry of a queue in an array of
# queues inside a class (queue-check), so that run goes through the project's
# simulator, with the probes bound in. It must fail on a copy of the RTL whose
# walker never resets the tile.
SECOND_DIR   := $(BUILD)/second_simulator
MUTANT_DIR   := $(SECOND_DIR)/never_reset

.PHONY: second-simulator second-simulator-fails queue-check
probes: second-simulator second-simulator-fails queue-check

# $(call second_run,FILES,LOG) runs tile_reset on FILES with the probes and
# fails unless the run passes.
second_run = mkdir -p $(dir $(2)); ls $(1) > $(2).f; \
    $(call simulate_run,$(2).f,bgs_tb,$(2),+test=tile_reset +period_ns=0.943); code=$$?; \
    grep -h "probe:\|tile resets\|BENCH" $(2) | head -n 8; \
    [ $$code -eq 0 ] && grep -q "^BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2)

second-simulator:
	@if $(call second_run,$(PROBE_FILES),$(SECOND_DIR)/tile_reset.log); then \
	    echo "second-simulator: tile_reset passed"; else echo "second-simulator: tile_reset failed"; exit 1; fi

second-simulator-fails:
	@rm -rf $(MUTANT_DIR); mkdir -p $(MUTANT_DIR); cp -r rtl $(MUTANT_DIR)/rtl
	@sed -i 's/tile_reset <= commit & tile_used;/tile_reset <= 1'"'"'b0;/' $(MUTANT_DIR)/rtl/top/raster_walker.sv
	@grep -q "tile_reset <= 1'b0;" $(MUTANT_DIR)/rtl/top/raster_walker.sv || { echo "second-simulator-fails: the mutation did not apply"; exit 1; }
	@if $(call second_run,$(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(PROBE_FILES)),$(MUTANT_DIR)/run/tile_reset.log); then \
	    echo "second-simulator-fails: the run passed with the tile never reset"; exit 1; \
	elif grep -q "^BENCH FAIL" $(MUTANT_DIR)/run/tile_reset.log; then \
	    echo "second-simulator-fails: the run failed with the tile never reset, as it must"; \
	else echo "second-simulator-fails: the run stopped without BENCH FAIL"; tail -n 5 $(MUTANT_DIR)/run/tile_reset.log; exit 1; fi

queue-check:
	@mkdir -p $(SECOND_DIR)/queue
	@verilator --binary -Wno-fatal --top-module queue_check -Mdir $(SECOND_DIR)/queue/obj tb/queue_check.sv \
	    > $(SECOND_DIR)/queue/build.log 2>&1 || { tail -n 20 $(SECOND_DIR)/queue/build.log; exit 1; }
	@echo "queue-check: Verilator: $$($(SECOND_DIR)/queue/obj/Vqueue_check | grep '^QUEUE' | tr '\n' ' ')"
	@echo tb/queue_check.sv > $(SECOND_DIR)/queue/files.f
	@$(call simulate_run,$(SECOND_DIR)/queue/files.f,queue_check,$(SECOND_DIR)/queue/simulator.log,); \
	echo "queue-check: simulator: $$(grep '^QUEUE' $(SECOND_DIR)/queue/simulator.log | tr '\n' ' ')"; \
	grep -q "^QUEUE PASS" $(SECOND_DIR)/queue/simulator.log

# Survivor 25: the fan-out of lane group 6, and the split slice miter, whose
# proof must pass and whose failing input must give a counterexample
probes: survivor25-cone survivor25-split-proof survivor25-split-fails

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------
early-slice: $(SLICE)/3_1_global.odb
	$(SIGNOFF) run signoff/bgs_slice.toml --early $(SLICE)/3_1_global.def --out $(CI_OUT)/ci_slice_early

# The slice's views are made by a make of their own, so that the top's
# synthesis settings are not inherited by the slice's stages.
early-top:
	$(MAKE) slice-abstract
	$(MAKE) synth-top
	$(SIGNOFF) run signoff/bgs_top.toml --early $(BUILD)/top/1_synth.v --out $(CI_OUT)/ci_top_early
