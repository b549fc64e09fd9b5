-- =============================================================================
-- ordering_pipeline.m : bank scheduler pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  GROUP_SLOTS      : 3;
  WINDOW_GROUPS    : 2;
  GROUP_WORDS      : 2;
  WINDOW_CELLS     : 2;
  TAPS             : 2;
  LANE_GROUPS      : 1;
  FILL_AHEAD       : 3;
  PATIENCE         : 8;

  -- Each switch set false breaks one rule, to show that a check fails.
  -- The scoreboard of the RTL freeze had both release switches false: it
  -- freed the oldest slot at every release and made every group resident.
  RELEASE_RESIDENT : true;
  RELEASED_FREE    : true;
  SHARE_SAME_WORD  : true;
  SHARE_YOUNGER    : true;
  FILL_AVOIDS_TAP  : true;
  ESCALATE_MASKS   : true;
  RESIDENT_LAST    : true;
  CLOSING_HOLDS    : true;
  TAKE_ALLOCATED   : true;
  ENTRY_RESIDENT   : true;
  WINDOW_CHECK     : true;
  HEAD_REPEAT      : true;
  RETIRE_IN_ORDER  : true;
  CLAIM_RELEASED   : true;

  -- Groups that an advance cell moves the base by, 1 in the correct model.
  ADVANCE_STEP     : 1;

  -- A cover that the sizes cannot reach is met in the first cycle.
  CAP_REACHED      : LANE_GROUPS < GROUP_WORDS;
  SHARE_REACHED    : LANE_GROUPS > 1;
  SHARE_CHOICE     : LANE_GROUPS > 1 & WINDOW_CELLS > 2;
  RESERVE_CHOICE   : LANE_GROUPS > 1;

  TAP_CHOICES      : WINDOW_GROUPS * GROUP_WORDS + 1;
  CELL_CHOICES     : TAP_CHOICES * TAP_CHOICES * 2;

-- Group numbers are kept relative to the oldest unreleased group, and slots
-- and words relative to that group's slot, so a release renumbers them all.
-- Word w of a group lies in bank w.
type
  rel_t         : -(GROUP_SLOTS + 2)..(WINDOW_CELLS + WINDOW_GROUPS + GROUP_SLOTS);
  tag_t         : -1..(WINDOW_CELLS + WINDOW_GROUPS + GROUP_SLOTS);
  slot_t        : 0..GROUP_SLOTS - 1;
  bank_t        : 0..GROUP_WORDS - 1;
  cell_t        : 0..WINDOW_CELLS - 1;
  tap_t         : 0..TAPS - 1;
  offer_t       : 0..FILL_AHEAD - 1;
  count_t       : 0..FILL_AHEAD;
  wait_t        : 0..PATIENCE;
  need_t        : 0..WINDOW_CELLS;
  lanes_t       : 0..GROUP_WORDS;
  tap_code_t    : 0..TAP_CHOICES - 1;
  cell_choice_t : 0..CELL_CHOICES - 1;

  slot_state_t  : enum { FREE, FILLING, RESIDENT };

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

  -- Offered fill words are kept oldest first.
  offer_r : record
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

  share_r : record
    valid : boolean;
    cell  : cell_t;
    tap   : tap_t;
    bank  : bank_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- Tag -1 marks a word of a released group or one never written. The
-- resident view is the scheduler's registered copy of the scoreboard, one
-- bit for each of the groups from the oldest one on.
var
  generated     : cell_r;
  window        : array [cell_t] of cell_r;
  base          : rel_t;
  slot          : array [slot_t] of slot_r;
  memory        : array [slot_t] of array [bank_t] of tag_t;
  offer         : array [offer_t] of offer_r;
  escalate      : boolean;
  escalate_bank : bank_t;
  router_group  : rel_t;
  router_word   : bank_t;
  allocated     : boolean;
  closing       : boolean;
  closing_group : rel_t;
  resident_view : array [slot_t] of boolean;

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

procedure clear_offer(var entry : offer_r);
begin
  undefine entry;
  entry.valid := false;
end;

function resident(group : rel_t) : boolean;
begin
  return slot[slot_of(group)].state = RESIDENT
       & slot[slot_of(group)].group = group;
end;

function seen_resident(group : rel_t) : boolean;
begin
  return group >= 0 & group < GROUP_SLOTS & resident_view[group];
end;

-- True only in the tile reset state
function first_cycle() : boolean;
begin
  return !allocated & router_group = 0 & base = 0 & !generated.valid
       & slot[0].state = FREE;
end;

function reads_slot(cell : cell_r; target : slot_t) : boolean;
begin
  return cell.valid
       & exists k : tap_t do
           cell.tap[k].pending & slot_of(cell.tap[k].group) = target
         end;
end;

function window_reads_slot(target : slot_t) : boolean;
begin
  return exists c : cell_t do reads_slot(window[c], target) end;
end;

function offered() : count_t;
var count : count_t;
begin
  count := 0;
  for w : offer_t do
    if offer[w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The head cell is every bank's pick, so it finishes in this cycle when no
-- bank holds two of its taps, no tap waits on the escalated bank and its
-- banks fit the lane groups.
function head_done() : boolean;
var banks : lanes_t;
begin
  if !window[0].valid then
    return false;
  end;
  banks := 0;
  for b : bank_t do
    if exists k : tap_t do
         window[0].tap[k].pending & window[0].tap[k].bank = b
       end then
      banks := banks + 1;
    end;
    if HEAD_REPEAT
       & exists k : tap_t do
           exists j : tap_t do
             j < k & window[0].tap[j].pending & window[0].tap[k].pending
             & window[0].tap[j].bank = b & window[0].tap[k].bank = b
           end
         end then
      return false;
    end;
  end;
  if escalate
     & exists k : tap_t do
         window[0].tap[k].pending & window[0].tap[k].bank = escalate_bank
       end then
    return false;
  end;
  return banks <= LANE_GROUPS;
end;

-- A full window takes the next cell in the cycle its head retires.
function may_enter(prior_ready : boolean) : boolean;
begin
  if !generated.valid then
    return false;
  end;
  for k : tap_t do
    if generated.tap[k].pending & !seen_resident(generated.tap[k].group) then
      return false;
    end;
  end;
  return !window[WINDOW_CELLS - 1].valid | (prior_ready & head_done());
end;

function may_take_word() : boolean;
begin
  return (allocated | !TAKE_ALLOCATED)
       & !offer[FILL_AHEAD - 1].valid
       & (CLOSING_HOLDS -> !(closing & router_word = GROUP_WORDS - 1));
end;

function may_allocate() : boolean;
begin
  if allocated then
    return false;
  elsif CLAIM_RELEASED then
    return slot[slot_of(router_group)].state = FREE;
  else
    return slot[slot_of(router_group)].state != FILLING;
  end;
end;

-- A tap choice of 0 is no issued tap (outside the tile or the window, or of
-- weight 0), every other choice a row offset within the window and a bank.
function tap_choice(choice : cell_choice_t; k : tap_t) : tap_code_t;
begin
  if k = 0 then
    return (choice / 2) % TAP_CHOICES;
  else
    return (choice / 2) / TAP_CHOICES;
  end;
end;

-- Tap order matters only between taps on one bank, so a single tap is
-- always tap 0, taps on two banks come in bank order, and no cell has two
-- taps on one word. The sender sets advance only while the feature stream
-- is at most one group behind the base, which bounds the numbers that the
-- model must keep.
function may_offer_cell(choice : cell_choice_t) : boolean;
var first : tap_code_t;
var second : tap_code_t;
begin
  first := tap_choice(choice, 0);
  second := tap_choice(choice, 1);
  if first = 0 then
    if second != 0 then
      return false;
    end;
  elsif second != 0 then
    if first = second then
      return false;
    end;
    if (first - 1) % GROUP_WORDS > (second - 1) % GROUP_WORDS then
      return false;
    end;
  end;
  return choice % 2 = 1 -> router_group >= base - 1;
end;

procedure generate(choice : cell_choice_t);
var code : tap_code_t;
begin
  generated.valid := true;
  generated.advance := (choice % 2 = 1);
  for k : tap_t do
    code := tap_choice(choice, k);
    clear_tap(generated.tap[k]);
    if code != 0 then
      generated.tap[k].pending := true;
      generated.tap[k].group := base + (code - 1) / GROUP_WORDS;
      if !WINDOW_CHECK then
        generated.tap[k].group := generated.tap[k].group - 1;
      end;
      generated.tap[k].bank := (code - 1) % GROUP_WORDS;
    end;
  end;
  if generated.advance then
    generated.base := base;
    base := base + ADVANCE_STEP;
  else
    undefine generated.base;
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
      resident_view[s] := resident_view[s + 1];
    else
      slot[s] := first_slot;
      memory[s] := first_words;
      resident_view[s] := false;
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
  for w : offer_t do
    if offer[w].valid then
      offer[w].group := offer[w].group - 1;
    end;
  end;
  if closing then
    closing_group := closing_group - 1;
  end;
  base := base - 1;
  router_group := router_group - 1;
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
    resident_view[s] := false;
  end;
  for w : offer_t do
    clear_offer(offer[w]);
  end;
  escalate := false;
  undefine escalate_bank;
  router_group := 0;
  router_word := 0;
  allocated := false;
  closing := false;
  undefine closing_group;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- The tap generator's register loads at the clock edge, so a cell that the
-- sender offers between two clock rules is loaded at the edge before.
ruleset cell_choice : cell_choice_t do
  rule "send cell"
    !generated.valid & may_offer_cell(cell_choice)
  ==>
  begin
    generate(cell_choice);
  end;
end;

-- Every unit computes from the registers of this cycle and all of them load
-- at the edge. The sender may offer a feature word, and the prior sampler
-- may hold the head's retire.
ruleset offer_word : boolean; prior_ready : boolean do
  rule "clock"
    (!prior_ready -> head_done())
    & (offer_word -> may_take_word())
  ==>
  var pick            : array [bank_t] of pick_r;
  var granted         : array [bank_t] of boolean;
  var picks           : lanes_t;
  var taken           : lanes_t;
  var share           : share_r;
  var first           : pick_r;
  var candidate       : boolean;
  var write           : boolean;
  var chosen          : offer_t;
  var retire          : boolean;
  var oldest_resident : boolean;
  var leaving         : cell_t;
  var release         : boolean;
  var admit           : boolean;
  var take            : boolean;
  var allocate        : boolean;
  var complete        : boolean;
  var need            : array [bank_t] of need_t;
  var overdue         : boolean;
  var overdue_bank    : bank_t;
  var passed_over     : boolean;
  var view            : array [slot_t] of boolean;
  var target          : slot_t;
  var group           : rel_t;
  var placed          : boolean;
  var position        : count_t;
  begin

    -- oldest cell per bank, lowest tap first, none on the escalated bank
    picks := 0;
    for b : bank_t do
      undefine pick[b];
      pick[b].valid := false;
      if !(ESCALATE_MASKS & escalate & escalate_bank = b) then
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
      if pick[b].valid then
        picks := picks + 1;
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

    -- shared tap: a younger cell's first tap on a picked bank, on the same
    -- word, while the picks leave a lane group free
    undefine share;
    share.valid := false;
    if picks < LANE_GROUPS then
      for c : cell_t do
        for b : bank_t do
          undefine first;
          first.valid := false;
          for k : tap_t do
            if !first.valid & window[c].valid
               & window[c].tap[k].pending & window[c].tap[k].bank = b then
              first.valid := true;
              first.cell := c;
              first.tap := k;
            end;
          end;
          candidate := first.valid & pick[b].valid
                       & (SHARE_YOUNGER -> pick[b].cell < c)
                       & (SHARE_SAME_WORD ->
                            window[c].tap[first.tap].group
                            = window[pick[b].cell].tap[pick[b].tap].group);
          cover "second candidate for the shared tap waits"
            (candidate & share.valid) | (!SHARE_CHOICE & first_cycle());
          if candidate & !share.valid then
            share.valid := true;
            share.cell := c;
            share.tap := first.tap;
            share.bank := b;
          end;
        end;
      end;
    end;

    -- oldest offered word whose bank no tap takes
    write := false;
    undefine chosen;
    for w : offer_t do
      if !write & offer[w].valid
         & (FILL_AVOIDS_TAP -> !granted[offer[w].word]) then
        write := true;
        chosen := w;
      end;
    end;
    for w : offer_t do
      if escalate & offer[w].valid & offer[w].word = escalate_bank
         & !(write & chosen <= w) then
        error "escalated fill word not written";
      end;
    end;

    -- Due word for the next cycle's escalation, from this cycle's
    -- registers: the one whose bank the youngest cell, or no cell, needs
    -- first, and the oldest among equals. Need WINDOW_CELLS is no cell.
    for b : bank_t do
      need[b] := WINDOW_CELLS;
      for c : cell_t do
        if need[b] = WINDOW_CELLS & window[c].valid
           & exists k : tap_t do
               window[c].tap[k].pending & window[c].tap[k].bank = b
             end then
          need[b] := c;
        end;
      end;
    end;
    overdue := false;
    passed_over := false;
    undefine overdue_bank;
    for w : offer_t do
      if offer[w].valid & offer[w].wait >= PATIENCE - 1 then
        if !overdue then
          overdue := true;
          overdue_bank := offer[w].word;
        elsif need[offer[w].word] > need[overdue_bank] then
          overdue_bank := offer[w].word;
          passed_over := true;
        end;
      end;
    end;
    cover "due word passed over for a bank needed later"
      passed_over | (!RESERVE_CHOICE & first_cycle());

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
      (exists b : bank_t do pick[b].valid & !granted[b] end)
      | (!CAP_REACHED & first_cycle());
    cover "fill word waits for a tap on its bank"
      offer[0].valid & !(write & chosen = 0);
    if escalate then
      cover "escalated fill word takes its bank from a tap"
        offer[0].valid & offer[0].word = escalate_bank
        & exists c : cell_t do
            exists k : tap_t do
              window[c].valid & window[c].tap[k].pending
              & window[c].tap[k].bank = escalate_bank
            end
          end;
    end;
    cover "fill write beside a tap read"
      write & exists b : bank_t do granted[b] end;
    cover "fill word written ahead of an older word"
      write & chosen != 0;
    cover "words of two groups offered"
      exists w : offer_t do
        offer[w].valid & offer[0].valid & offer[w].group != offer[0].group
      end;
    cover "shared read beside a fill write"
      (share.valid & write) | (!SHARE_REACHED & first_cycle());
    cover "younger cell takes the word while its other tap waits"
      (share.valid
       & exists k : tap_t do
           k != share.tap & window[share.cell].tap[k].pending
         end)
      | (!SHARE_REACHED & first_cycle());
    cover "younger cell on the picked bank reads another word"
      (picks < LANE_GROUPS & !share.valid & window[1].valid
       & exists b : bank_t do
           pick[b].valid & pick[b].cell = 0
           & exists k : tap_t do
               window[1].tap[k].pending & window[1].tap[k].bank = b
             end
         end)
      | (!SHARE_REACHED & first_cycle());

    -- bank reads
    for b : bank_t do
      if granted[b] then
        if write & offer[chosen].word = b then
          error "fill write and tap read on one bank in one cycle";
        end;
        group := window[pick[b].cell].tap[pick[b].tap].group;
        if !resident(group) then
          error "read of a slot that does not hold the tap's group";
        end;
        if memory[slot_of(group)][b] != group then
          error "read returns a word of another group";
        end;
      end;
    end;

    -- The shared tap receives the word at the pick's address.
    if share.valid then
      group := window[share.cell].tap[share.tap].group;
      if !resident(group) then
        error "read of a slot that does not hold the tap's group";
      end;
      target := slot_of(window[pick[share.bank].cell].tap[pick[share.bank].tap].group);
      if memory[target][share.bank] != group then
        error "read returns a word of another group";
      end;
    end;

    -- decisions on this cycle's registers
    retire := prior_ready & head_done();
    leaving := 0;
    if !RETIRE_IN_ORDER & prior_ready & !retire & window[1].valid
       & !exists k : tap_t do window[1].tap[k].pending end then
      retire := true;
      leaving := 1;
    end;
    release := retire & window[leaving].advance;
    admit := may_enter(prior_ready);
    take := offer_word & may_take_word();
    allocate := may_allocate();
    complete := closing
                & (RESIDENT_LAST ->
                     !exists w : offer_t do
                        offer[w].valid & offer[w].group = closing_group
                      end);
    cover "cell waits for a group being filled"
      generated.valid & !admit & (!window[WINDOW_CELLS - 1].valid | retire);
    cover "advance cell releases while fill words wait"
      release & offer[0].valid;
    cover "full window takes a cell as its head retires"
      admit & window[WINDOW_CELLS - 1].valid;
    oldest_resident := resident(0);
    cover "release before the base group is resident"
      release & !oldest_resident;
    cover "release frees a resident slot"
      release & oldest_resident;
    if release & window[leaving].base != 0 then
      error "release out of group order";
    end;

    -- The resident view loads from the states of this cycle.
    for s : slot_t do
      view[s] := resident(s)
                 | (!ENTRY_RESIDENT & slot[s].state = FILLING & slot[s].group = s);
    end;

    -- grants
    for b : bank_t do
      if granted[b] then
        if !window[pick[b].cell].tap[pick[b].tap].pending then
          error "tap granted twice";
        end;
        clear_tap(window[pick[b].cell].tap[pick[b].tap]);
      end;
    end;
    if share.valid then
      if !window[share.cell].tap[share.tap].pending then
        error "tap granted twice";
      end;
      clear_tap(window[share.cell].tap[share.tap]);
    end;

    -- retire and release
    if retire then
      if exists k : tap_t do window[leaving].tap[k].pending end then
        error "cell retires with an ungranted tap";
      end;
      if release then
        if exists c : cell_t do
             c != leaving & window[c].valid
             & exists k : tap_t do
                 window[c].tap[k].pending & window[c].tap[k].group <= 0
               end
           end then
          error "release while a cell still reads the released group";
        end;
      end;
      for c : cell_t do
        if c >= leaving & c < WINDOW_CELLS - 1 then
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
    if write then
      group := offer[chosen].group;
      target := slot_of(group);
      if !(slot[target].state = FILLING & slot[target].group = group) then
        error "fill word into a slot that is not filling its group";
      end;
      if group >= 0 then
        memory[target][offer[chosen].word] := group;
      else
        memory[target][offer[chosen].word] := -1;
      end;
      for w : offer_t do
        if w >= chosen & w < FILL_AHEAD - 1 then
          offer[w] := offer[w + 1];
        end;
      end;
      clear_offer(offer[FILL_AHEAD - 1]);
    end;
    for w : offer_t do
      if offer[w].valid & offer[w].wait < PATIENCE then
        offer[w].wait := offer[w].wait + 1;
      end;
    end;
    escalate := overdue;
    if overdue then
      escalate_bank := overdue_bank;
    else
      undefine escalate_bank;
    end;

    -- group turns resident
    if complete then
      target := slot_of(closing_group);
      if exists b : bank_t do
           memory[target][b] != closing_group & closing_group >= 0
         end then
        error "group turns resident before all its words are written";
      end;
      if closing_group < 0 | (release & closing_group = 0) then
        if !RELEASED_FREE then
          error "released group turns resident";
        end;
        cover "released group completes into a free slot"
          true;
        undefine slot[target];
        slot[target].state := FREE;
      else
        slot[target].state := RESIDENT;
      end;
      closing := false;
      undefine closing_group;
    end;

    -- slot for the next group
    if allocate then
      target := slot_of(router_group);
      if window_reads_slot(target) | slot[target].state != FREE then
        error "fill claims a slot that is still in use";
      end;
      slot[target].state := FILLING;
      slot[target].group := router_group;
      allocated := true;
    end;

    -- router takes a word into the youngest place
    if take then
      position := offered();
      offer[position].valid := true;
      offer[position].group := router_group;
      offer[position].word := router_word;
      offer[position].wait := 0;
      if router_word < GROUP_WORDS - 1 then
        router_word := router_word + 1;
      else
        router_word := 0;
        closing := true;
        closing_group := router_group;
        router_group := router_group + 1;
        allocated := false;
      end;
    end;

    -- A release frees the oldest slot only if it was resident at the start
    -- of the cycle. A group that completes in the cycle of its release was
    -- freed above.
    if release & (oldest_resident | !RELEASE_RESIDENT) then
      undefine slot[0];
      slot[0].state := FREE;
    end;

    for s : slot_t do
      resident_view[s] := view[s];
    end;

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
