# =============================================================================
# Makefile : build and run the tile buffer ordering models
# =============================================================================

MODELS  := ordering_messages ordering_pipeline ordering_prior
BUILD   ?= $(abspath ../../build/murphi)
RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
LIMIT   := 300

.PHONY: model cases clean
.SECONDARY:
.SECONDEXPANSION:

# -----------------------------------------------------------------------------
# Checker build
# -----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

# A model passes only when its checker exits cleanly within the limit and
# reports no error, so a crash, a time-out or a missing tool is a failure.
model: $(addprefix $(BUILD)/,$(MODELS))
	@status=0; \
	for name in $(MODELS); do \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  counts=$$(grep 'states,' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "PASS $$name: $$counts"; \
	  else \
	    echo "FAIL $$name (exit $$code): $$counts, see $(BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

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

$(BUILD)/case_%.m: $$($$*.model).m | $(BUILD)
	sed 's/^\(  $($*.switch) *: \)true;/\1false;/' $< > $@
	grep -q '^  $($*.switch) *: false;' $@

define check_case
timeout $(LIMIT) $(BUILD)/case_$(1) > $(BUILD)/case_$(1).log 2>&1; \
if [ $$? -eq 1 ] && grep -q "$($(1).error)" $(BUILD)/case_$(1).log; then \
  echo "FAILS AS EXPECTED $(1): $($(1).error)"; \
else \
  echo "UNEXPECTED $(1): see $(BUILD)/case_$(1).log"; \
  status=1; \
fi;
endef

cases: $(addprefix $(BUILD)/case_,$(CASES))
	@status=0; \
	$(foreach c,$(CASES),$(call check_case,$(c))) \
	exit $$status

clean:
	rm -rf $(BUILD)
