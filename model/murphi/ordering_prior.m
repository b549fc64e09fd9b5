-- =============================================================================
-- ordering_prior.m : prior raster load and frame-start wait
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  RASTER_WORDS : 2;
  PIPE_CELLS   : 2;
  FRAME_TAGS   : 3;

  -- Set false, the frame-start cell examines the raster as soon as it reaches
  -- the head of the walker, which the interface document allows.
  LOAD_AFTER_OLDER : true;

type
  word_t    : 0..RASTER_WORDS - 1;
  count_t   : 0..RASTER_WORDS;
  pipe_t    : 0..PIPE_CELLS;
  frame_t   : 0..FRAME_TAGS - 1;

  raster_t  : enum { LOADING, FRESH, USED };

  data_r : record
    stale  : boolean;
    raster : frame_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- Frame and raster numbers count from the frame of the cells past the walker,
-- so a frame start renumbers them and that frame's own number stays zero.
-- Cells past the walker are never of two frames, since a frame-start cell
-- waits for every older cell.
var
  head_valid       : boolean;
  head_frame_start : boolean;
  head_examined    : boolean;
  unread           : pipe_t;
  read             : pipe_t;
  raster           : raster_t;
  loaded           : count_t;
  prior            : array [word_t] of data_r;
  commit_pending   : boolean;
  map_raster       : frame_t;
  map_word         : word_t;
  offset_frame     : frame_t;
  offset_sent      : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function older_done() : boolean;
begin
  return unread = 0 & read = 0;
end;

procedure renumber();
begin
  map_raster := (map_raster + FRAME_TAGS - 1) % FRAME_TAGS;
  offset_frame := (offset_frame + FRAME_TAGS - 1) % FRAME_TAGS;
  for w : word_t do
    if !prior[w].stale then
      prior[w].raster := (prior[w].raster + FRAME_TAGS - 1) % FRAME_TAGS;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Block reset
-- -----------------------------------------------------------------------------

startstate "block reset"
begin
  head_valid := false;
  undefine head_frame_start;
  undefine head_examined;
  unread := 0;
  read := 0;
  raster := LOADING;
  loaded := 0;
  for w : word_t do
    undefine prior[w];
    prior[w].stale := true;
  end;
  commit_pending := false;
  map_raster := 0;
  map_word := 0;
  offset_frame := 0;
  offset_sent := false;
end;

-- -----------------------------------------------------------------------------
-- Offset sender and host
-- -----------------------------------------------------------------------------

-- The first cell after the block's reset opens the first frame, whether or
-- not it has frame_start set.
ruleset frame_start : boolean do
  rule "send cell"
    !head_valid
  ==>
  begin
    head_valid := true;
    head_frame_start := frame_start;
    head_examined := false;
    if frame_start & offset_sent then
      offset_frame := (offset_frame + 1) % FRAME_TAGS;
    end;
    offset_sent := true;
  end;
end;

-- Five nodes with a commit pending are folded into one flag.
rule "request commits"
  !commit_pending
==>
begin
  commit_pending := true;
end;

-- -----------------------------------------------------------------------------
-- Walker
-- -----------------------------------------------------------------------------

rule "examine raster"
  head_valid & head_frame_start & !head_examined
  & (LOAD_AFTER_OLDER -> (older_done() & commit_pending))
==>
begin
  cover "frame-start cell finds the raster used" raster = USED;
  cover "frame-start cell finds the raster fresh" raster = FRESH;
  cover "frame-start cell finds the first raster loading" raster = LOADING;
  if raster = USED then
    raster := LOADING;
    loaded := 0;
  end;
  head_examined := true;
end;

rule "leave walker"
  head_valid & unread + read < PIPE_CELLS
  & (head_frame_start ->
       (head_examined & older_done() & commit_pending & raster != LOADING))
==>
begin
  if head_frame_start then
    commit_pending := false;
  end;
  if offset_frame != 0 then
    renumber();
  end;
  head_valid := false;
  undefine head_frame_start;
  undefine head_examined;
  unread := unread + 1;
end;

-- -----------------------------------------------------------------------------
-- Prior sampler and output buffer
-- -----------------------------------------------------------------------------

rule "read prior"
  unread > 0 & raster != LOADING
==>
begin
  for w : word_t do
    if prior[w].stale then
      error "cell reads a prior word never loaded";
    end;
    if prior[w].raster != 0 then
      error "cell reads another frame's prior";
    end;
  end;
  if raster = FRESH then
    raster := USED;
  end;
  unread := unread - 1;
  read := read + 1;
end;

rule "fused beat to output buffer"
  read > 0
==>
begin
  read := read - 1;
end;

-- -----------------------------------------------------------------------------
-- Map sender
-- -----------------------------------------------------------------------------

rule "take map word"
  raster = LOADING
==>
begin
  if loaded != map_word then
    error "map word out of order";
  end;
  if unread > 0 & map_raster != 0 then
    error "map word overwrites a prior that an accepted cell still needs";
  end;
  prior[map_word].stale := false;
  prior[map_word].raster := map_raster;
  loaded := loaded + 1;
  if loaded = RASTER_WORDS then
    raster := FRESH;
    undefine loaded;
  end;
  if map_word < RASTER_WORDS - 1 then
    map_word := map_word + 1;
  else
    map_word := 0;
    map_raster := (map_raster + 1) % FRAME_TAGS;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

cover "cell waits while the raster loads"
  unread > 0 & raster = LOADING;

cover "next raster waits while cells read the current one"
  raster != LOADING & map_raster != 0 & unread > 0;

cover "frame-start cell waits for a commit request"
  head_valid & head_frame_start & older_done() & !commit_pending;

invariant "a loaded raster holds one raster's words"
  raster != LOADING ->
    forall w : word_t do
      !prior[w].stale & prior[w].raster = prior[0].raster
    end;

liveness "every cell leaves"
  !head_valid & older_done();
