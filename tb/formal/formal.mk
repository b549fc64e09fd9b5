# =============================================================================
# formal.mk : fan-out check and miter proofs of survivor 25
# =============================================================================

FORMAL_DIR := $(BUILD)/formal

.PHONY: survivor25-cone survivor25-proof survivor25-proof-fails
.PHONY: survivor25-split-proof survivor25-split-fails

survivor25-cone:
	@mkdir -p $(FORMAL_DIR)
	@yosys -q -l $(FORMAL_DIR)/survivor25_cone.log -s tb/formal/survivor25_cone.ys > /dev/null \
	    || { grep -A6 '^ERROR' $(FORMAL_DIR)/survivor25_cone.log; echo 'survivor25-cone: FAIL'; exit 1; }
	@grep -A8 '^yosys> select -\(list\|count\)' $(FORMAL_DIR)/survivor25_cone.log | grep -v '^yosys> echo\|^echo\|^--\|^$$'
	@echo 'survivor25-cone: PASS'

# A time-out or an undecided engine ends as a failure
survivor25-proof: survivor25-cone
	@sby -f -d $(FORMAL_DIR)/survivor25_proof tb/formal/survivor25.sby proof > $(FORMAL_DIR)/survivor25_proof.log 2>&1; \
	status=$$?; grep 'summary:\|DONE' $(FORMAL_DIR)/survivor25_proof.log; \
	if [ $$status -ne 0 ]; then echo 'survivor25-proof: FAIL'; exit 1; fi; echo 'survivor25-proof: PASS'

# Lane group 6 of the mutated copy gets weight 1 where the scheduler drives
# 0, so the proof must fail with a counterexample
survivor25-proof-fails:
	@mkdir -p $(FORMAL_DIR)
	@sby -f -d $(FORMAL_DIR)/survivor25_fails tb/formal/survivor25.sby fails > $(FORMAL_DIR)/survivor25_fails.log 2>&1; \
	status=$$?; grep 'summary:\|DONE' $(FORMAL_DIR)/survivor25_fails.log; \
	if [ $$status -ne 0 ] || ! ls $(FORMAL_DIR)/survivor25_fails/engine_*/trace.vcd > /dev/null 2>&1; then \
	    echo 'survivor25-proof-fails: FAIL, the bad input did not give a counterexample'; exit 1; fi; \
	echo 'survivor25-proof-fails: PASS, the bad input fails the proof'

# -----------------------------------------------------------------------------
# Split miter: lane group 6 and the accumulator, cut before the gate
# -----------------------------------------------------------------------------

# The task's own limit of 300 s ends an undecided engine as a failure
survivor25-split-proof: survivor25-cone
	@sby -f -d $(FORMAL_DIR)/survivor25_split_proof tb/formal/survivor25_split.sby proof > $(FORMAL_DIR)/survivor25_split_proof.log 2>&1; \
	status=$$?; grep 'summary:\|DONE' $(FORMAL_DIR)/survivor25_split_proof.log; \
	if [ $$status -ne 0 ]; then echo 'survivor25-split-proof: FAIL'; exit 1; fi; echo 'survivor25-split-proof: PASS'

survivor25-split-fails:
	@mkdir -p $(FORMAL_DIR)
	@sby -f -d $(FORMAL_DIR)/survivor25_split_fails tb/formal/survivor25_split.sby fails > $(FORMAL_DIR)/survivor25_split_fails.log 2>&1; \
	status=$$?; grep 'summary:\|DONE' $(FORMAL_DIR)/survivor25_split_fails.log; \
	if [ $$status -ne 0 ] || ! ls $(FORMAL_DIR)/survivor25_split_fails/engine_*/trace.vcd > /dev/null 2>&1; then \
	    echo 'survivor25-split-fails: FAIL, the bad input did not give a counterexample'; exit 1; fi; \
	echo 'survivor25-split-fails: PASS, the bad input fails the proof'
