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
PROBE_RUNS  := workload tile_reset random,seed=1 shared_alias cases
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

# $(call model_spacing,DIR,RUN,TARGET) replays DIR/stimulus in the cycle
# model and fails unless its figures equal those that DIR/RUN.log printed.
model_spacing = python3 model/rate_model.py $(1)/stimulus --fused > $(1)/model.log 2>&1 \
    || { cat $(1)/model.log; exit 1; }; \
    bench=$$(grep -h "^FIGURE model_frame" $(1)/$(2).log); \
    model=$$(sed -n 's/^rtl: //p' $(1)/model.log); \
    if [ -z "$$model" ] || [ "$$bench" != "$$model" ]; then \
        echo "$(3): the bench measured"; echo "$$bench"; echo "and the cycle model gives"; echo "$$model"; exit 1; \
    fi; echo "$(3): the cycle model gives the spacing of $(2) that the bench holds"

# The third top with the slice port, fill wait and commit probes bound in,
# on the frame that repeat_frames repeats, where every fill place holds due
# words, on model_frame, and on the ring resets across a commit, whose fills
# are never held back. Each run must print BENCH PASS with no BENCH FAIL or
# error. The stimulus writer records model_frame's stimulus, and the cycle
# model replaying it must give the spacing of fused beats that the bench
# measured against its typed-in figures.
DIRECTED_DIR   := $(BUILD)/directed
DIRECTED_RUNS  := repeat_frames model_frame ring_reset_commit ring_reset_rerequest ring_reset_fast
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
	@$(call model_spacing,$(DIRECTED_DIR),model_frame,directed-probes)

# The rate top with the stimulus writer bound in. rate_model must pass, and
# the cycle model replaying its stimulus must give the spacing of fused beats
# that the run holds. The run test=rate is the cell rate's listed miss: it
# must fail on the rate alone, and this target fails if it passes or fails
# on anything else, so that the listing stays true.
RATE_DIR   := $(BUILD)/rate
RATE_FILES := rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
    rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb_rate.sv tb/stimulus_writer.sv
RATE_MISS  := cycles a cell, above the required

# $(call rate_miss,LOG) passes when LOG is a failed rate run with the rate
# as its one error.
rate_miss = grep -q '^BENCH FAIL: 1 errors$$' $(1) && grep -q '^BENCH FAIL at .*$(RATE_MISS)' $(1) \
    && [ $$(grep -c '^BENCH FAIL at ' $(1)) -eq 1 ] && ! grep -q '^BENCH PASS\|%Error' $(1)

.PHONY: rate-probes rate-miss-fails
probes: rate-probes rate-miss-fails

rate-probes:
	@rm -rf $(RATE_DIR)/stimulus; mkdir -p $(RATE_DIR)/stimulus
	verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb_rate -Mdir $(RATE_DIR)/obj $(RATE_FILES) \
	    > $(RATE_DIR)/build.log 2>&1 || { tail -n 20 $(RATE_DIR)/build.log; exit 1; }
	@$(RATE_DIR)/obj/Vbgs_tb_rate +test=rate_model +seed=1 +period_ns=0.943 +stimulus_dir=$(RATE_DIR)/stimulus \
	    > $(RATE_DIR)/rate_model.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $(RATE_DIR)/rate_model.log || grep -q "BENCH FAIL\|%Error" $(RATE_DIR)/rate_model.log; then \
	    echo "rate-probes: rate_model failed (exit $$code)"; tail -n 5 $(RATE_DIR)/rate_model.log; exit 1; \
	fi; echo "rate-probes: rate_model passed"
	@$(call model_spacing,$(RATE_DIR),rate_model,rate-probes)
	@$(RATE_DIR)/obj/Vbgs_tb_rate +test=rate +seed=1 +period_ns=0.943 > $(RATE_DIR)/rate.log 2>&1; \
	if $(call rate_miss,$(RATE_DIR)/rate.log); then \
	    echo "rate-probes: the required rate is missed, as listed: $$(grep -m 1 -o '[0-9]* cycles for .*' $(RATE_DIR)/rate.log)"; \
	else echo "rate-probes: the rate run no longer misses the rate alone, so its listing is not true"; \
	    grep -h "BENCH" $(RATE_DIR)/rate.log | head -n 5; exit 1; fi

# The listing check must fail on a rate run that passes, for which
# rate_model's log stands.
rate-miss-fails: rate-probes
	@if $(call rate_miss,$(RATE_DIR)/rate_model.log); then \
	    echo "rate-miss-fails: a passing run was taken for the listed miss"; exit 1; \
	else echo "rate-miss-fails: a passing run is not taken for the listed miss, as it must"; fi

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
