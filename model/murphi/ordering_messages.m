-- =============================================================================
-- ordering_messages.m : tile buffer fill, admission, grant and release
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  GROUP_SLOTS      : 3;
  WINDOW_GROUPS    : 2;
  GROUP_WORDS      : 2;
  LAST_GROUP       : 4;
  WINDOW_CELLS     : 2;
  TAPS             : 2;
  FILL_AHEAD       : 2;
  FRAME_TAGS       : 3;

  -- Each switch set false gives a rule as the interface document first
  -- stated it.
  RELEASE_COUNTED  : true;
  RESET_DROPS_FILL : true;
  RESET_WHEN_USED  : true;
  RESET_WAITS_TILE : true;

  -- Each switch set false breaks one rule, to show that a check fails.
  RESIDENT_LAST    : true;
  WINDOW_CHECK     : true;
  FRAME_WAITS      : true;

type
  group_t      : 0..LAST_GROUP;
  base_t       : 0..LAST_GROUP + 1;
  row_t        : -1..LAST_GROUP + WINDOW_GROUPS + 1;
  slot_t       : 0..GROUP_SLOTS - 1;
  word_t       : 0..GROUP_WORDS - 1;
  cell_t       : 0..WINDOW_CELLS - 1;
  tap_t        : 0..TAPS - 1;
  fill_t       : 0..FILL_AHEAD - 1;
  frame_t      : 0..FRAME_TAGS - 1;
  choice_t     : 0..(WINDOW_GROUPS + 2) * GROUP_WORDS;

  slot_state_t : enum { FREE, FILLING, RESIDENT };
  router_t     : enum { WAIT_FIRST, RUN };

  -- An issued tap reads word "bank" of its group's slot.
  tap_r : record
    issued : boolean;
    group  : group_t;
    bank   : word_t;
  end;

  cell_r : record
    valid       : boolean;
    generated   : boolean;
    read        : boolean;
    frame_start : boolean;
    advance     : boolean;
    base        : base_t;
    tap         : array [tap_t] of tap_r;
  end;

  slot_r : record
    state : slot_state_t;
    group : group_t;
  end;

  data_r : record
    stale : boolean;
    group : group_t;
  end;

  fill_r : record
    valid : boolean;
    slot  : slot_t;
    word  : word_t;
    group : group_t;
    data  : data_r;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- Frame and tile numbers count from the frame that the current tile serves,
-- so the tile reset renumbers them and the tile's own number stays zero.
var
  head            : cell_r;
  window          : array [cell_t] of cell_r;
  base            : base_t;
  released        : base_t;
  slot            : array [slot_t] of slot_r;
  memory          : array [slot_t] of array [word_t] of data_r;
  fill            : array [fill_t] of fill_r;
  router          : router_t;
  router_group    : base_t;
  router_word     : word_t;
  tile_used       : boolean;
  feature_tile    : frame_t;
  feature_group   : group_t;
  feature_word    : word_t;
  offset_frame    : frame_t;
  offset_sent     : boolean;
  offset_advances : base_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_cell(var cell : cell_r);
begin
  undefine cell;
  cell.valid := false;
end;

procedure clear_tap(var tap : tap_r);
begin
  undefine tap;
  tap.issued := false;
end;

procedure clear_fill();
begin
  for e : fill_t do
    undefine fill[e];
    fill[e].valid := false;
  end;
end;

function fill_full() : boolean;
begin
  return fill[FILL_AHEAD - 1].valid;
end;

function resident(group : group_t) : boolean;
begin
  return slot[group % GROUP_SLOTS].state = RESIDENT
       & slot[group % GROUP_SLOTS].group = group;
end;

-- A window cell may read a slot until its taps have been granted.
function slot_read_pending(target : slot_t) : boolean;
begin
  return exists c : cell_t do
           window[c].valid & !window[c].read
         & exists k : tap_t do
             window[c].tap[k].issued
           & window[c].tap[k].group % GROUP_SLOTS = target
           end
         end;
end;

function window_empty() : boolean;
begin
  return forall c : cell_t do !window[c].valid end;
end;

function may_claim(group : group_t) : boolean;
begin
  return slot[group % GROUP_SLOTS].state = FREE;
end;

function tap_order(a : tap_r; b : tap_r) : boolean;
begin
  if !a.issued then
    return !b.issued;
  elsif !b.issued then
    return true;
  elsif a.group != b.group then
    return a.group < b.group;
  else
    return a.bank <= b.bank;
  end;
end;

-- -----------------------------------------------------------------------------
-- Message handlers
-- -----------------------------------------------------------------------------

procedure claim_slot(group : group_t);
var target : slot_t;
begin
  target := group % GROUP_SLOTS;
  if slot_read_pending(target) | slot[target].state != FREE then
    error "fill claims a slot that is still in use";
  end;
  cover "fill claims the slot of a released group"
    group >= GROUP_SLOTS;
  slot[target].state := FILLING;
  slot[target].group := group;
end;

-- Offered words are written in any order and kept oldest first. A group is
-- complete once its last word has been taken and none of its words is left.
-- A group released before it completes leaves its slot free, since no cell
-- will read it and the group twelve later needs a free slot.
procedure write_fill(entry : fill_t);
var target : slot_t;
var group : group_t;
begin
  target := fill[entry].slot;
  group := fill[entry].group;
  if !(slot[target].state = FILLING & slot[target].group = group) then
    error "fill word into a slot that is not filling its group";
  end;
  if slot_read_pending(target) then
    error "fill word into a slot that a window cell reads";
  end;
  cover "fill word written ahead of an older word of its group"
    entry != 0 & fill[0].group = group;
  cover "last word of a group written before an earlier word"
    fill[entry].word = GROUP_WORDS - 1
    & exists e : fill_t do e < entry & fill[e].valid & fill[e].group = group end;
  cover "words of two groups offered"
    exists e : fill_t do fill[e].valid & fill[e].group != group end;
  memory[target][fill[entry].word] := fill[entry].data;
  if !RESIDENT_LAST & fill[entry].word = GROUP_WORDS - 1 then
    slot[target].state := RESIDENT;
  end;
  for e : fill_t do
    if e >= entry & e < FILL_AHEAD - 1 then
      fill[e] := fill[e + 1];
    end;
  end;
  undefine fill[FILL_AHEAD - 1];
  fill[FILL_AHEAD - 1].valid := false;
  if router = RUN & router_group > group
     & !exists e : fill_t do fill[e].valid & fill[e].group = group end then
    if RELEASE_COUNTED & group < released then
      cover "released group completes into a free slot"
        true;
      undefine slot[target];
      slot[target].state := FREE;
    else
      slot[target].state := RESIDENT;
    end;
  end;
end;

procedure read_taps(cell : cell_r);
var target : slot_t;
var word : data_r;
begin
  for k : tap_t do
    if cell.tap[k].issued then
      target := cell.tap[k].group % GROUP_SLOTS;
      if !(slot[target].state = RESIDENT & slot[target].group = cell.tap[k].group) then
        error "read of a slot that does not hold the tap's group";
      end;
      word := memory[target][cell.tap[k].bank];
      if word.stale then
        error "read returns a word not written since the tile reset";
      end;
      if word.group != cell.tap[k].group then
        error "read returns a word of another group";
      end;
    end;
  end;
end;

procedure release(group : base_t);
var target : slot_t;
begin
  cover "release before the base group is resident"
    !resident(group);
  if group != released then
    error "release out of group order";
  end;
  target := group % GROUP_SLOTS;
  if RELEASE_COUNTED then
    if resident(group) then
      undefine slot[target];
      slot[target].state := FREE;
    end;
  else
    if !resident(group) then
      error "release of a slot that does not hold the base group";
    end;
    undefine slot[target];
    slot[target].state := FREE;
  end;
  released := released + 1;
end;

-- Memory keeps its words, but none written before the reset may be read
-- after it, so the model marks them stale.
procedure reset_tile();
begin
  if !window_empty() then
    error "tile reset with cells in the window";
  end;
  cover "tile reset while a fill word waits"
    fill[0].valid;
  base := 0;
  released := 0;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    for w : word_t do
      undefine memory[s][w];
      memory[s][w].stale := true;
    end;
  end;
  router := WAIT_FIRST;
  undefine router_group;
  undefine router_word;
  if RESET_DROPS_FILL then
    clear_fill();
  else
    for e : fill_t do
      if fill[e].valid then
        undefine fill[e].data.group;
        fill[e].data.stale := true;
      end;
    end;
  end;
  tile_used := false;
  feature_tile := (feature_tile + FRAME_TAGS - offset_frame) % FRAME_TAGS;
  offset_frame := 0;
end;

-- Window check of the tap generator, then the base moves for an advance cell.
-- Choice 0 is a tap outside the tile's columns, every other choice a row
-- offset from the base and a bank.
procedure generate(var cell : cell_r; choice0 : choice_t; choice1 : choice_t);
var row : row_t;
var choice : choice_t;
var swap : tap_r;
begin
  for k : tap_t do
    if k = 0 then
      choice := choice0;
    else
      choice := choice1;
    end;
    clear_tap(cell.tap[k]);
    if choice != 0 then
      row := base + (choice - 1) / GROUP_WORDS - 1;
      cover "tap on the row above the window while its slot holds that row"
        row = base - 1 & row >= 0 & resident(row);
      cover "tap below the window on a slot in use"
        row = base + GROUP_SLOTS - 1 & row <= LAST_GROUP
        & slot[row % GROUP_SLOTS].state != FREE;
      if !(row < 0 | row > LAST_GROUP | (WINDOW_CHECK & row < base)
           | row >= base + WINDOW_GROUPS) then
        cell.tap[k].issued := true;
        cell.tap[k].group := row;
        cell.tap[k].bank := (choice - 1) % GROUP_WORDS;
      end;
    end;
  end;
  if !tap_order(cell.tap[0], cell.tap[1]) then
    swap := cell.tap[0];
    cell.tap[0] := cell.tap[1];
    cell.tap[1] := swap;
  end;
  if cell.advance then
    cell.base := base;
    base := base + 1;
  end;
  cell.generated := true;
end;

procedure next_feature_word();
begin
  if feature_word < GROUP_WORDS - 1 then
    feature_word := feature_word + 1;
  else
    feature_word := 0;
    if feature_group < LAST_GROUP then
      feature_group := feature_group + 1;
    else
      feature_group := 0;
      feature_tile := (feature_tile + 1) % FRAME_TAGS;
    end;
  end;
end;

procedure accept_feature_word();
var entry : fill_t;
begin
  if router_word = 0 then
    claim_slot(router_group);
  end;
  entry := FILL_AHEAD - 1;
  for e : fill_t do
    if !fill[e].valid & e < entry then
      entry := e;
    end;
  end;
  fill[entry].valid := true;
  fill[entry].slot := router_group % GROUP_SLOTS;
  fill[entry].word := router_word;
  fill[entry].group := router_group;
  fill[entry].data.stale := false;
  fill[entry].data.group := feature_group;
  if router_word < GROUP_WORDS - 1 then
    router_word := router_word + 1;
  else
    router_word := 0;
    router_group := router_group + 1;
  end;
  next_feature_word();
end;

-- -----------------------------------------------------------------------------
-- Block reset
-- -----------------------------------------------------------------------------

startstate "block reset"
begin
  clear_cell(head);
  for c : cell_t do
    clear_cell(window[c]);
  end;
  clear_fill();
  feature_tile := 0;
  feature_group := 0;
  feature_word := 0;
  offset_frame := 0;
  offset_sent := false;
  offset_advances := 0;
  reset_tile();
end;

-- -----------------------------------------------------------------------------
-- Offset sender
-- -----------------------------------------------------------------------------

-- The first cell after the block's reset opens the first frame, whether or
-- not it has frame_start set.
ruleset advance : boolean; frame_start : boolean do
  rule "send cell"
    !head.valid
    & (advance -> (frame_start | offset_advances <= LAST_GROUP))
  ==>
  begin
    head.valid := true;
    head.generated := false;
    head.read := false;
    head.frame_start := frame_start;
    head.advance := advance;
    if frame_start & offset_sent then
      offset_frame := (offset_frame + 1) % FRAME_TAGS;
    end;
    offset_sent := true;
    if frame_start then
      offset_advances := 0;
    end;
    if advance then
      offset_advances := offset_advances + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Walker and tap generator
-- -----------------------------------------------------------------------------

-- A frame-start cell waits until every older cell is done. Its tile reset
-- also waits until the fill router has taken the current tile's first word.
ruleset choice0 : choice_t; choice1 : choice_t do
  rule "leave walker"
    head.valid & !head.generated
    & (head.frame_start ->
         ((window_empty() | !FRAME_WAITS)
          & ((RESET_WAITS_TILE & (tile_used | !RESET_WHEN_USED)) -> router = RUN)))
  ==>
  begin
    cover "frame start without a tile reset"
      head.frame_start & !tile_used;
    if head.frame_start & (tile_used | !RESET_WHEN_USED) then
      reset_tile();
    end;
    tile_used := true;
    generate(head, choice0, choice1);
  end;
end;

-- -----------------------------------------------------------------------------
-- Window admission, grants and retire
-- -----------------------------------------------------------------------------

rule "admit cell"
  head.valid & head.generated & !window[WINDOW_CELLS - 1].valid
  & forall k : tap_t do
      head.tap[k].issued -> resident(head.tap[k].group)
    end
==>
var placed : boolean;
begin
  placed := false;
  for c : cell_t do
    if !placed & !window[c].valid then
      window[c] := head;
      undefine window[c].frame_start;
      undefine window[c].generated;
      placed := true;
    end;
  end;
  clear_cell(head);
end;

-- Reading every tap of a cell in one step loses nothing, since a fill word
-- that lands between two reads of one cell is itself an ownership error.
ruleset c : cell_t do
  rule "grant taps"
    window[c].valid & !window[c].read
  ==>
  begin
    read_taps(window[c]);
    for k : tap_t do
      clear_tap(window[c].tap[k]);
    end;
    window[c].read := true;
  end;
end;

rule "retire cell"
  window[0].valid & window[0].read
==>
begin
  if window[0].advance then
    release(window[0].base);
  end;
  for c : cell_t do
    if c < WINDOW_CELLS - 1 then
      window[c] := window[c + 1];
    end;
  end;
  clear_cell(window[WINDOW_CELLS - 1]);
end;

-- -----------------------------------------------------------------------------
-- Feature sender and fill router
-- -----------------------------------------------------------------------------

rule "discard feature word"
  router = WAIT_FIRST & !(feature_group = 0 & feature_word = 0)
==>
begin
  next_feature_word();
end;

rule "take first word"
  router = WAIT_FIRST & feature_group = 0 & feature_word = 0
  & !fill_full() & may_claim(0)
==>
begin
  if feature_tile != 0 then
    error "fill router takes another frame's tile";
  end;
  router := RUN;
  router_group := 0;
  router_word := 0;
  accept_feature_word();
end;

-- A group's last word is taken only when no word of an earlier group is
-- left, as the router keeps one closing group.
rule "take feature word"
  router = RUN & !(feature_group = 0 & feature_word = 0)
  & !fill_full() & (router_word != 0 | may_claim(router_group))
  & (router_word = GROUP_WORDS - 1 ->
       !exists e : fill_t do fill[e].valid & fill[e].group < router_group end)
==>
begin
  if !(feature_group = router_group & feature_word = router_word) then
    error "feature word out of order";
  end;
  accept_feature_word();
end;

ruleset entry : fill_t do
  rule "write fill word"
    fill[entry].valid
  ==>
  begin
    write_fill(entry);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

cover "admission waits for a group being filled"
  head.valid & head.generated
  & exists k : tap_t do
      head.tap[k].issued
      & slot[head.tap[k].group % GROUP_SLOTS].state = FILLING
      & slot[head.tap[k].group % GROUP_SLOTS].group = head.tap[k].group
    end;

cover "frame-start cell waits for older cells"
  head.valid & head.frame_start & !head.generated & !window_empty();

cover "frame-start cell waits for the tile's first word"
  head.valid & head.frame_start & !head.generated & window_empty()
  & tile_used & router = WAIT_FIRST;

cover "next tile's first word waits for the tile reset"
  router = RUN & feature_group = 0 & feature_word = 0;

invariant "window kept in age order"
  forall c : cell_t do
    c < WINDOW_CELLS - 1 -> (!window[c].valid -> !window[c + 1].valid)
  end;

invariant "released groups never pass the base"
  released <= base;

liveness "every cell retires"
  !head.valid & window_empty();
