-- =============================================================================
-- ordering_pipeline.m : bank scheduler pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  GROUP_SLOTS   : 3;
  WINDOW_GROUPS : 2;
  GROUP_WORDS   : 2;
  WINDOW_CELLS  : 2;
  TAPS          : 2;
  LANE_GROUPS   : 1;
  ESCALATE      : 8;

  TAP_CHOICES   : WINDOW_GROUPS * GROUP_WORDS + 1;
  CELL_CHOICES  : TAP_CHOICES * TAP_CHOICES * 2;

-- Group numbers are kept relative to the oldest unreleased group, and slots
-- and words relative to that group's slot, so a release renumbers them all.
-- Word w of a group lies in bank w.
type
  rel_t        : -(GROUP_SLOTS + 2)..(WINDOW_CELLS + WINDOW_GROUPS + GROUP_SLOTS);
  tag_t        : -1..(WINDOW_CELLS + WINDOW_GROUPS + GROUP_SLOTS);
  slot_t       : 0..GROUP_SLOTS - 1;
  bank_t       : 0..GROUP_WORDS - 1;
  cell_t       : 0..WINDOW_CELLS - 1;
  tap_t        : 0..TAPS - 1;
  wait_t       : 0..ESCALATE;
  lanes_t      : 0..LANE_GROUPS;
  cell_choice_t : 0..CELL_CHOICES;

  slot_state_t : enum { FREE, FILLING, RESIDENT };

  tap_r : record
    pending : boolean;
    group   : rel_t;
    bank    : bank_t;
  end;

  cell_r : record
    valid   : boolean;
    advance : boolean;
    base    : rel_t;
    tap     : array [tap_t] of tap_r;
  end;

  slot_r : record
    state : slot_state_t;
    group : rel_t;
  end;

  fill_r : record
    valid : boolean;
    group : rel_t;
    word  : bank_t;
    wait  : wait_t;
  end;

  pick_r : record
    valid : boolean;
    cell  : cell_t;
    tap   : tap_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- Tag -1 marks a word of a released group or one never written.
var
  generated    : cell_r;
  window       : array [cell_t] of cell_r;
  base         : rel_t;
  slot         : array [slot_t] of slot_r;
  memory       : array [slot_t] of array [bank_t] of tag_t;
  fill         : fill_r;
  router_group : rel_t;
  router_word  : bank_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function slot_of(group : rel_t) : slot_t;
begin
  return (group + 2 * GROUP_SLOTS) % GROUP_SLOTS;
end;

procedure clear_cell(var cell : cell_r);
begin
  undefine cell;
  cell.valid := false;
end;

procedure clear_tap(var tap : tap_r);
begin
  undefine tap;
  tap.pending := false;
end;

function resident(group : rel_t) : boolean;
begin
  return slot[slot_of(group)].state = RESIDENT
       & slot[slot_of(group)].group = group;
end;

function reads_slot(cell : cell_r; target : slot_t) : boolean;
begin
  return cell.valid
       & exists k : tap_t do
           cell.tap[k].pending & slot_of(cell.tap[k].group) = target
         end;
end;

function has_pending(cell : cell_r) : boolean;
begin
  return exists k : tap_t do cell.tap[k].pending end;
end;

-- The sender offers a cell only when the tap generator can take it. It sets
-- advance only while the feature stream is at most one group behind the
-- base, which bounds the numbers that the model must keep.
function may_take_cell(choice : cell_choice_t) : boolean;
begin
  return ((choice - 1) % 2 = 1 -> router_group >= base - 1)
       & (!generated.valid
          | (!window[WINDOW_CELLS - 1].valid
             & forall k : tap_t do
                 generated.tap[k].pending -> resident(generated.tap[k].group)
               end));
end;

-- Choice 0 of a tap is no issued tap (outside the tile or the window), every
-- other choice a row offset within the window and a bank.
procedure generate(choice : cell_choice_t);
var code : 0..CELL_CHOICES - 1;
var tap_choice : 0..TAP_CHOICES - 1;
begin
  code := choice - 1;
  generated.valid := true;
  generated.advance := (code % 2 = 1);
  for k : tap_t do
    if k = 0 then
      tap_choice := (code / 2) % TAP_CHOICES;
    else
      tap_choice := (code / 2) / TAP_CHOICES;
    end;
    clear_tap(generated.tap[k]);
    if tap_choice != 0 then
      generated.tap[k].pending := true;
      generated.tap[k].group := base + (tap_choice - 1) / GROUP_WORDS;
      generated.tap[k].bank := (tap_choice - 1) % GROUP_WORDS;
    end;
  end;
  if generated.advance then
    generated.base := base;
    base := base + 1;
  end;
end;

procedure shift_cell(var cell : cell_r);
begin
  if cell.valid then
    if cell.advance then
      cell.base := cell.base - 1;
    end;
    for k : tap_t do
      if cell.tap[k].pending then
        cell.tap[k].group := cell.tap[k].group - 1;
      end;
    end;
  end;
end;

-- The released group's slot becomes the highest; every number drops by one.
procedure renumber();
var first_slot : slot_r;
var first_words : array [bank_t] of tag_t;
begin
  first_slot := slot[0];
  first_words := memory[0];
  for s : slot_t do
    if s < GROUP_SLOTS - 1 then
      slot[s] := slot[s + 1];
      memory[s] := memory[s + 1];
    else
      slot[s] := first_slot;
      memory[s] := first_words;
    end;
  end;
  for s : slot_t do
    if slot[s].state != FREE then
      slot[s].group := slot[s].group - 1;
    end;
    for b : bank_t do
      if memory[s][b] >= 0 then
        memory[s][b] := memory[s][b] - 1;
      end;
    end;
  end;
  shift_cell(generated);
  for c : cell_t do
    shift_cell(window[c]);
  end;
  base := base - 1;
  router_group := router_group - 1;
  if fill.valid then
    fill.group := fill.group - 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Tile reset
-- -----------------------------------------------------------------------------

startstate "tile reset"
begin
  clear_cell(generated);
  for c : cell_t do
    clear_cell(window[c]);
  end;
  base := 0;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    for b : bank_t do
      memory[s][b] := -1;
    end;
  end;
  undefine fill;
  fill.valid := false;
  router_group := 0;
  router_word := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Every unit computes from the registers of this cycle and all of them load
-- at the edge. The sender offers a cell (choice 0 is none) and a word.
ruleset cell_choice : cell_choice_t; offer_word : boolean do
  rule "clock"
    (cell_choice != 0 -> may_take_cell(cell_choice))
    & (offer_word -> (router_word != 0 | router_group < GROUP_SLOTS))
  ==>
  var pick       : array [bank_t] of pick_r;
  var granted    : array [bank_t] of boolean;
  var taken      : lanes_t;
  var escalated  : boolean;
  var fill_write : boolean;
  var retire     : boolean;
  var release    : boolean;
  var admit      : boolean;
  var accept     : boolean;
  var target     : slot_t;
  var placed     : boolean;
  var fill_slot  : slot_t;
  begin

    -- escalated fill word
    escalated := fill.valid & fill.wait = ESCALATE;

    -- oldest cell per bank, lowest tap first
    for b : bank_t do
      undefine pick[b];
      pick[b].valid := false;
      if !(escalated & fill.word = b) then
        for c : cell_t do
          for k : tap_t do
            if !pick[b].valid & window[c].valid
               & window[c].tap[k].pending & window[c].tap[k].bank = b then
              pick[b].valid := true;
              pick[b].cell := c;
              pick[b].tap := k;
            end;
          end;
        end;
      end;
    end;

    -- lane cap by cell age, then bank
    taken := 0;
    for b : bank_t do
      granted[b] := false;
    end;
    for c : cell_t do
      for b : bank_t do
        if pick[b].valid & pick[b].cell = c & taken < LANE_GROUPS then
          granted[b] := true;
          taken := taken + 1;
        end;
      end;
    end;

    -- fill slot
    fill_write := fill.valid & (escalated | !granted[fill.word]);
    if fill.valid & !fill_write & fill.wait = ESCALATE then
      error "escalated fill word not written";
    end;

    -- meeting requests reached
    for b : bank_t do
      if granted[b] then
        cover "two taps of one cell on one bank"
          pick[b].tap = 0 & window[pick[b].cell].tap[1].pending
          & window[pick[b].cell].tap[1].bank = b;
        cover "taps of two cells on one bank"
          pick[b].cell = 0 & window[1].valid
          & exists k : tap_t do
              window[1].tap[k].pending & window[1].tap[k].bank = b
            end;
      end;
    end;
    cover "more picks than lane groups"
      exists b : bank_t do pick[b].valid & !granted[b] end;
    cover "fill word waits for a tap on its bank"
      fill.valid & !fill_write;
    cover "escalated fill word takes its bank from a tap"
      escalated
      & exists c : cell_t do
          exists k : tap_t do
            window[c].valid & window[c].tap[k].pending
            & window[c].tap[k].bank = fill.word
          end
        end;
    cover "fill write beside a tap read"
      fill_write & exists b : bank_t do granted[b] end;

    -- bank reads
    for b : bank_t do
      if granted[b] then
        if fill_write & fill.word = b then
          error "fill write and tap read on one bank in one cycle";
        end;
        target := slot_of(window[pick[b].cell].tap[pick[b].tap].group);
        if !resident(window[pick[b].cell].tap[pick[b].tap].group) then
          error "read of a slot that does not hold the tap's group";
        end;
        if memory[target][b] != window[pick[b].cell].tap[pick[b].tap].group then
          error "read returns a word of another group";
        end;
      end;
    end;

    -- decisions on this cycle's registers
    retire := window[0].valid & !has_pending(window[0]);
    release := retire & window[0].advance;
    admit := generated.valid & !window[WINDOW_CELLS - 1].valid
             & forall k : tap_t do
                 generated.tap[k].pending -> resident(generated.tap[k].group)
               end;
    accept := offer_word & (!fill.valid | fill_write)
              & (router_word != 0 | router_group < GROUP_SLOTS);
    cover "cell waits for a group being filled"
      generated.valid & !admit & !window[WINDOW_CELLS - 1].valid;
    cover "advance cell releases while a fill word waits"
      release & fill.valid;
    if release & window[0].base != 0 then
      error "release out of group order";
    end;

    -- granted taps leave the window
    for b : bank_t do
      if granted[b] then
        clear_tap(window[pick[b].cell].tap[pick[b].tap]);
      end;
    end;

    -- retire
    if retire then
      for c : cell_t do
        if c < WINDOW_CELLS - 1 then
          window[c] := window[c + 1];
        end;
      end;
      clear_cell(window[WINDOW_CELLS - 1]);
    end;

    -- window entry
    if admit then
      placed := false;
      for c : cell_t do
        if !placed & !window[c].valid then
          window[c] := generated;
          placed := true;
        end;
      end;
      clear_cell(generated);
    end;

    -- fill write at the edge
    if fill_write then
      fill_slot := slot_of(fill.group);
      if !(slot[fill_slot].state = FILLING & slot[fill_slot].group = fill.group) then
        error "fill word into a slot that is not filling its group";
      end;
      if exists c : cell_t do reads_slot(window[c], fill_slot) end then
        error "fill word into a slot that a window cell reads";
      end;
      if fill.group >= 0 then
        memory[fill_slot][fill.word] := fill.group;
      else
        memory[fill_slot][fill.word] := -1;
      end;
      if fill.word = GROUP_WORDS - 1 then
        slot[fill_slot].state := RESIDENT;
      end;
      undefine fill;
      fill.valid := false;
    elsif fill.valid then
      fill.wait := fill.wait + 1;
    end;

    -- router takes a word and claims its slot
    if accept then
      if router_word = 0 then
        target := slot_of(router_group);
        if exists c : cell_t do reads_slot(window[c], target) end then
          error "fill claims a slot that a window cell reads";
        end;
        if slot[target].state = FILLING then
          error "claim of a slot that is filling";
        end;
        if slot[target].state = RESIDENT
           & slot[target].group + GROUP_SLOTS != router_group then
          error "claim of a slot whose group is not released";
        end;
        cover "fill claims the slot of a released group"
          slot[target].state = RESIDENT;
        slot[target].state := FILLING;
        slot[target].group := router_group;
      end;
      fill.valid := true;
      fill.group := router_group;
      fill.word := router_word;
      fill.wait := 0;
      if router_word < GROUP_WORDS - 1 then
        router_word := router_word + 1;
      else
        router_word := 0;
        router_group := router_group + 1;
      end;
    end;

    -- tap generator takes a cell
    if !generated.valid & cell_choice != 0 then
      generate(cell_choice);
    end;

    -- release of the oldest group
    if release then
      renumber();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "base never behind the released groups"
  base >= 0;

liveness "window drains"
  !generated.valid & forall c : cell_t do !window[c].valid end;
