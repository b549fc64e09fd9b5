# =============================================================================
# Makefile : build and run the tile buffer ordering models
# =============================================================================

BUILD       ?= $(abspath ../../build/murphi)
RUMUR       ?= rumur
THREADS     ?= 3
CC          := gcc
CFLAGS      := -std=c11 -O2 -mcx16
LIMIT       := 300
LARGE_LIMIT := 3600
LARGE_SPACE := 4194304

.PHONY: model model-large cases model-fails clean
.SECONDARY:
.SECONDEXPANSION:

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

# The shared pipeline has as many lane groups as banks, so the picks can
# leave a lane group free for a shared tap. The other one caps the picks.
MODELS := ordering_messages ordering_pipeline ordering_pipeline_shared ordering_prior

ordering_pipeline_shared.source := ordering_pipeline.m
ordering_pipeline_shared.set    := LANE_GROUPS=2

# Three window cells reach the choice between two cells that can share, but
# the run takes more than five minutes, so it stays outside make model.
LARGE := ordering_pipeline_three

ordering_pipeline_three.source  := ordering_pipeline.m
ordering_pipeline_three.set     := LANE_GROUPS=2 WINDOW_CELLS=3

# -----------------------------------------------------------------------------
# Interface rules as written
# -----------------------------------------------------------------------------

# Each case sets one rule switch false and must fail with the given error.
CASES := release_counted reset_drops_fill reset_when_used reset_waits_tile load_after_older

release_counted.model   := ordering_messages
release_counted.switch  := RELEASE_COUNTED
release_counted.error   := release of a slot that does not hold the base group
reset_drops_fill.model  := ordering_messages
reset_drops_fill.switch := RESET_DROPS_FILL
reset_drops_fill.error  := fill word into a slot that is not filling its group
reset_when_used.model   := ordering_messages
reset_when_used.switch  := RESET_WHEN_USED
reset_when_used.error   := fill router takes another frame's tile
reset_waits_tile.model  := ordering_messages
reset_waits_tile.switch := RESET_WAITS_TILE
reset_waits_tile.error  := fill router takes another frame's tile
load_after_older.model  := ordering_prior
load_after_older.switch := LOAD_AFTER_OLDER
load_after_older.error  := map word overwrites a prior that an accepted cell still needs

$(foreach c,$(CASES),\
  $(eval case_$(c).source := $($(c).model).m)\
  $(eval case_$(c).set := $($(c).switch)=false)\
  $(eval case_$(c).error := $($(c).error)))

# -----------------------------------------------------------------------------
# Broken rules
# -----------------------------------------------------------------------------

# Each variant breaks one rule and must fail with the given error. The
# checkers run on one thread, so that the search order and the first error
# found stay the same from run to run.
FAILS := frozen_scoreboard release_any_slot released_resident \
         share_any_word share_pick_cell fill_on_read_bank \
         escalation_unmasked resident_on_last_take closing_not_held \
         closing_not_held_liveness take_unallocated entry_on_filling \
         row_above_window base_stays base_skips head_repeat \
         retire_out_of_order claim_early messages_resident_on_last_word \
         messages_row_above_window messages_frame_start_early

fail_frozen_scoreboard.set                 := RELEASE_RESIDENT=false RELEASED_FREE=false
fail_frozen_scoreboard.error               := fill word into a slot that is not filling its group
fail_release_any_slot.set                  := RELEASE_RESIDENT=false
fail_release_any_slot.error                := fill word into a slot that is not filling its group
fail_released_resident.set                 := RELEASED_FREE=false
fail_released_resident.error               := released group turns resident
fail_share_any_word.set                    := LANE_GROUPS=2 SHARE_SAME_WORD=false
fail_share_any_word.error                  := read returns a word of another group
fail_share_pick_cell.set                   := LANE_GROUPS=2 SHARE_YOUNGER=false
fail_share_pick_cell.error                 := tap granted twice
fail_fill_on_read_bank.set                 := FILL_AVOIDS_TAP=false
fail_fill_on_read_bank.error               := fill write and tap read on one bank in one cycle
fail_escalation_unmasked.set               := ESCALATE_MASKS=false
fail_escalation_unmasked.error             := escalated fill word not written
fail_resident_on_last_take.set             := RESIDENT_LAST=false
fail_resident_on_last_take.error           := group turns resident before all its words are written
fail_closing_not_held.set                  := CLOSING_HOLDS=false
fail_closing_not_held.error                := deadlock
fail_closing_not_held_liveness.set         := CLOSING_HOLDS=false
fail_closing_not_held_liveness.flags       := --deadlock-detection off
fail_closing_not_held_liveness.error       := liveness property "window drains" violated
fail_take_unallocated.set                  := TAKE_ALLOCATED=false
fail_take_unallocated.error                := fill word into a slot that is not filling its group
fail_entry_on_filling.set                  := ENTRY_RESIDENT=false
fail_entry_on_filling.error                := read of a slot that does not hold the tap's group
fail_row_above_window.set                  := WINDOW_CHECK=false
fail_row_above_window.error                := read of a slot that does not hold the tap's group
fail_base_stays.set                        := ADVANCE_STEP=0
fail_base_stays.error                      := invariant "base never behind the released groups" failed
fail_base_skips.set                        := ADVANCE_STEP=2
fail_base_skips.error                      := release out of group order
fail_head_repeat.set                       := HEAD_REPEAT=false
fail_head_repeat.error                     := cell retires with an ungranted tap
fail_retire_out_of_order.set               := RETIRE_IN_ORDER=false
fail_retire_out_of_order.error             := release while a cell still reads the released group
fail_claim_early.set                       := CLAIM_RELEASED=false
fail_claim_early.error                     := fill claims a slot that is still in use
fail_messages_resident_on_last_word.source := ordering_messages.m
fail_messages_resident_on_last_word.set    := RESIDENT_LAST=false
fail_messages_resident_on_last_word.error  := fill word into a slot that is not filling its group
fail_messages_row_above_window.source      := ordering_messages.m
fail_messages_row_above_window.set         := WINDOW_CHECK=false
fail_messages_row_above_window.error       := read of a slot that does not hold the tap's group
fail_messages_frame_start_early.source     := ordering_messages.m
fail_messages_frame_start_early.set        := FRAME_WAITS=false
fail_messages_frame_start_early.error      := tile reset with cells in the window

$(foreach f,$(FAILS),\
  $(if $(fail_$(f).source),,$(eval fail_$(f).source := ordering_pipeline.m))\
  $(eval fail_$(f).threads := 1))

# -----------------------------------------------------------------------------
# Checker build
# -----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

# A generated model is its source with the listed constants replaced, and
# each replacement must match a line, so a renamed constant stops the build.
$(BUILD)/%.m: $$($$*.source) | $(BUILD)
	cp $< $@.tmp
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \)[^;]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name *: $$value;" $@.tmp || { echo "no constant $$name in $<"; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(or $($*.threads),$(THREADS)) $($*.flags) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(or $($*.threads),$(THREADS)) $($*.flags) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A model passes only when its checker exits cleanly within the limit and
# reports no error, so a crash, a time-out or a missing tool is a failure.
define run_models
status=0; \
for name in $(1); do \
  timeout $(2) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
  code=$$?; \
  counts=$$(grep 'states,' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
  if [ $$code -eq 0 ] && grep -q 'No error found' $(BUILD)/$$name.log; then \
    echo "PASS $$name: $$counts"; \
  else \
    first=$$(grep -A2 'error trace for the error' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
    echo "FAIL $$name (exit $$code): $$counts $$first, see $(BUILD)/$$name.log"; \
    status=1; \
  fi; \
done; \
exit $$status
endef

model: $(addprefix $(BUILD)/,$(MODELS))
	@$(call run_models,$(MODELS),$(LIMIT))

# The large run's address space is capped in kilobytes, so a search that
# outgrows it stops with an error rather than pushing other jobs out.
model-large: $(addprefix $(BUILD)/,$(LARGE))
	@ulimit -v $(LARGE_SPACE); $(call run_models,$(LARGE),$(LARGE_LIMIT))

quote = '$(subst ','\'',$(1))'

# A variant passes only when its checker stops with exactly the expected
# error, so a pass, a time-out or another error is a failure.
define expect_error
timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
code=$$?; \
if [ $$code -eq 1 ] && grep -qF $(call quote,$($(1).error)) $(BUILD)/$(1).log; then \
  echo "FAILS AS EXPECTED $(1):" $(call quote,$($(1).error)); \
else \
  echo "UNEXPECTED $(1) (exit $$code): see $(BUILD)/$(1).log"; \
  status=1; \
fi;
endef

cases: $(addprefix $(BUILD)/case_,$(CASES))
	@status=0; \
	$(foreach c,$(CASES),$(call expect_error,case_$(c))) \
	exit $$status

model-fails: $(addprefix $(BUILD)/fail_,$(FAILS))
	@status=0; \
	$(foreach f,$(FAILS),$(call expect_error,fail_$(f))) \
	exit $$status

clean:
	rm -rf $(BUILD)
