# =============================================================================
# ci.mk : targets run on every landing
# =============================================================================
# Included by the Makefile. 'make ci' is the project's test command.

SIGNOFF     ?= signoff
CI_OUT      := $(BUILD)/signoff

.PHONY: ci ci-function ci-layout test test-model function-top function-slice early-slice early-top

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
	@$(MAKE) --output-sync=target -j3 test-model function-top function-slice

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
