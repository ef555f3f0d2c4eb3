-- ----------------------------------------------------------------------
-- halves.m    Buffer-half messages of fetch, build and dispatch
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and design rules
-- ----------------------------------------------------------------------

const
  HALVES    : 2;
  ENGINES   : 2;
  TILES     : 4;
  GROUPS    : 3;
  ROWS      : 2;
  AXI_DEPTH : 4;

  -- Each rule below is one decision of the design. Setting one of them to
  -- 0 brings back the simpler rule and reproduces its counterexample.
  RELEASE_AFTER_LAST_DISPATCH : 1;
  MERGE_IN_TILE_ORDER         : 1;
  STOP_WAITS_FOR_GROUPS       : 1;
  STOP_FLUSHES_BUILDER        : 1;
  END_WAITS_FOR_AXI_DRAIN     : 1;

type
  half_id   : 0..HALVES-1;
  engine_id : scalarset(ENGINES);
  tile_id   : 0..TILES-1;
  tile_seq  : 0..TILES;
  row_id    : 0..ROWS-1;
  group_id  : 0..GROUPS-1;
  pass_id   : 0..1;

  tag_t : record
    pass : pass_id;
    tile : tile_id;
  end;

  half_state_t : enum { FREE, FILLING, READY, ACTIVE };

  half_t : record
    state      : half_state_t;
    tag        : tag_t;
    content    : array [row_id] of tag_t;
    written    : 0..ROWS;
    marked     : boolean;
    groups     : 0..GROUPS;
    dispatched : 0..GROUPS;
    finished   : 0..GROUPS;
    closed     : boolean;
  end;

  burst_t : record
    tag : tag_t;
    row : row_id;
  end;

  phase_t : enum { IDLE, RUN, STOPPING };

  engine_state_t : enum { E_IDLE, E_READING, E_EVALUATING };

  engine_t : record
    state : engine_state_t;
    half  : half_id;
    tag   : tag_t;
    group : group_id;
  end;

var
  phase          : phase_t;
  pass           : pass_id;
  fetch_seq      : tile_seq;
  fetch_active   : boolean;
  fetch_half     : half_id;
  fetch_issued   : 0..ROWS;
  fetch_received : 0..ROWS;
  axi            : array [0..AXI_DEPTH-1] of burst_t;
  axi_count      : 0..AXI_DEPTH;
  buffer_valid   : boolean;
  buffer         : burst_t;
  dispatch_seq   : tile_seq;
  merge_seq      : tile_seq;
  engine         : array [engine_id] of engine_t;
  half           : array [half_id] of half_t;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function same_tag(a : tag_t; b : tag_t) : boolean;
begin
  return a.pass = b.pass & a.tile = b.tile;
end;

function held(h : half_id) : boolean;
begin
  return half[h].state = READY | half[h].state = ACTIVE;
end;

function engines_idle() : boolean;
begin
  for e : engine_id do
    if engine[e].state != E_IDLE then
      return false;
    end;
  end;
  return true;
end;

function halves_free() : boolean;
begin
  for h : half_id do
    if half[h].state != FREE then
      return false;
    end;
  end;
  return true;
end;

procedure free_half(h : half_id);
begin
  half[h].state := FREE;
  undefine half[h].tag;
  undefine half[h].content;
  undefine half[h].written;
  undefine half[h].marked;
  undefine half[h].groups;
  undefine half[h].dispatched;
  undefine half[h].finished;
  undefine half[h].closed;
end;

procedure drop_fetch_tile();
begin
  fetch_active := false;
  undefine fetch_half;
  undefine fetch_issued;
  undefine fetch_received;
end;

procedure end_pass();
begin
  phase := IDLE;
  undefine fetch_seq;
  undefine dispatch_seq;
  undefine merge_seq;
end;

-- ----------------------------------------------------------------------
-- Pass start
-- ----------------------------------------------------------------------

rule "frame start"
  phase = IDLE
==>
begin
  pass := 1 - pass;
  phase := RUN;
  fetch_seq := 0;
  dispatch_seq := 0;
  merge_seq := 0;
end;

-- ----------------------------------------------------------------------
-- Tile fetch
-- ----------------------------------------------------------------------

rule "claim half"
  phase = RUN & !fetch_active & fetch_seq < TILES
  & half[fetch_seq % HALVES].state = FREE
==>
var h : half_id;
begin
  h := fetch_seq % HALVES;
  half[h].state := FILLING;
  half[h].tag.pass := pass;
  half[h].tag.tile := fetch_seq;
  half[h].written := 0;
  half[h].marked := false;
  fetch_active := true;
  fetch_half := h;
  fetch_issued := 0;
  fetch_received := 0;
end;

rule "issue burst"
  phase = RUN & fetch_active & fetch_issued < ROWS & axi_count < AXI_DEPTH
==>
begin
  axi[axi_count].tag := half[fetch_half].tag;
  axi[axi_count].row := fetch_issued;
  axi_count := axi_count + 1;
  fetch_issued := fetch_issued + 1;
end;

-- Responses come back in order because one tile (one ID) is outstanding.
-- The ghost tag rides along with the data; the design sees only rid.
ruleset slave_error : boolean do
rule "AXI response"
  axi_count > 0 & !buffer_valid
==>
var response : burst_t;
begin
  response := axi[0];
  for i : 0..AXI_DEPTH-2 do
    axi[i] := axi[i + 1];
  end;
  undefine axi[AXI_DEPTH-1];
  axi_count := axi_count - 1;

  switch phase
  case IDLE:
    error "AXI response while no pass runs";
  case STOPPING:
    if STOP_FLUSHES_BUILDER = 0 & fetch_active then
      buffer := response;
      buffer_valid := true;
    end;
  case RUN:
    if !fetch_active | fetch_received = fetch_issued then
      error "AXI response with no burst outstanding";
    end;
    if response.tag.tile != half[fetch_half].tag.tile | slave_error then
      half[fetch_half].marked := true;
    end;
    fetch_received := fetch_received + 1;
    buffer := response;
    buffer_valid := true;
  end;
end;
end;

-- ----------------------------------------------------------------------
-- Integral builder
-- ----------------------------------------------------------------------

rule "builder write"
  buffer_valid
==>
var h : half_id;
begin
  h := fetch_half;
  if half[h].state != FILLING then
    error "builder write to a half that is not FILLING";
  end;
  if !same_tag(buffer.tag, half[h].tag) then
    error "builder wrote a row of another tile";
  end;
  if buffer.row != half[h].written then
    error "builder rows out of order";
  end;

  half[h].content[buffer.row] := buffer.tag;
  half[h].written := half[h].written + 1;
  buffer_valid := false;
  undefine buffer;

  if half[h].written = ROWS then
    half[h].state := READY;
    half[h].groups := half[h].marked ? 0 : GROUPS;
    half[h].dispatched := 0;
    half[h].finished := 0;
    half[h].closed := false;
    undefine half[h].written;
    fetch_seq := fetch_seq + 1;
    drop_fetch_tile();
  end;
end;

-- ----------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------

ruleset e : engine_id do
rule "dispatch group"
  phase = RUN & engine[e].state = E_IDLE & dispatch_seq < TILES
  & held(dispatch_seq % HALVES)
  & !half[dispatch_seq % HALVES].closed
  & half[dispatch_seq % HALVES].dispatched < half[dispatch_seq % HALVES].groups
==>
var h : half_id;
begin
  h := dispatch_seq % HALVES;
  if half[h].tag.pass != pass | half[h].tag.tile != dispatch_seq then
    error "group handed out out of tile order";
  end;
  engine[e].state := E_READING;
  engine[e].half := h;
  engine[e].tag := half[h].tag;
  engine[e].group := half[h].dispatched;
  half[h].state := ACTIVE;
  half[h].dispatched := half[h].dispatched + 1;
end;
end;

rule "close tile"
  phase = RUN & dispatch_seq < TILES
  & held(dispatch_seq % HALVES)
  & !half[dispatch_seq % HALVES].closed
  & half[dispatch_seq % HALVES].dispatched = half[dispatch_seq % HALVES].groups
==>
var h : half_id;
begin
  h := dispatch_seq % HALVES;
  half[h].state := ACTIVE;
  half[h].closed := true;
  dispatch_seq := dispatch_seq + 1;
end;

-- ----------------------------------------------------------------------
-- Engines
-- ----------------------------------------------------------------------

ruleset e : engine_id do
rule "bank read"
  engine[e].state = E_READING
==>
var h : half_id;
begin
  h := engine[e].half;
  if !held(h) then
    error "bank read of a half that is not READY or ACTIVE";
  end;
  if !same_tag(half[h].content[engine[e].group % ROWS], engine[e].tag) then
    error "group read data of another tile";
  end;
  engine[e].state := E_EVALUATING;
end;

rule "group done"
  engine[e].state = E_EVALUATING
==>
var h : half_id;
begin
  h := engine[e].half;
  if half[h].state != ACTIVE then
    error "done for a half that is not ACTIVE";
  end;
  if !same_tag(half[h].tag, engine[e].tag) then
    error "done for a group of another tile";
  end;
  half[h].finished := half[h].finished + 1;
  engine[e].state := E_IDLE;
  undefine engine[e].half;
  undefine engine[e].tag;
  undefine engine[e].group;
end;
end;

-- ----------------------------------------------------------------------
-- Hit map hand-over, release and commit
-- ----------------------------------------------------------------------

ruleset h : half_id do
rule "hand over hit map"
  phase = RUN & half[h].state = ACTIVE
  & (half[h].closed | RELEASE_AFTER_LAST_DISPATCH = 0)
  & half[h].finished = half[h].dispatched
  & (half[h].tag.tile = merge_seq | MERGE_IN_TILE_ORDER = 0)
==>
begin
  if half[h].tag.pass != pass | half[h].tag.tile != merge_seq then
    error "hit map handed over out of tile order";
  end;
  merge_seq := merge_seq + 1;
  free_half(h);

  if merge_seq = TILES then
    if fetch_active | axi_count > 0 | buffer_valid | !engines_idle() | !halves_free() then
      error "pass commit with work outstanding";
    end;
    end_pass();
  end;
end;

rule "release after stop"
  phase = STOPPING & half[h].state = ACTIVE
  & half[h].finished = half[h].dispatched
==>
begin
  free_half(h);
end;
end;

-- ----------------------------------------------------------------------
-- Stop and drain
-- ----------------------------------------------------------------------

rule "stop"
  phase = RUN
==>
begin
  phase := STOPPING;
  undefine dispatch_seq;
  undefine merge_seq;
  undefine fetch_seq;

  if STOP_FLUSHES_BUILDER = 1 then
    buffer_valid := false;
    undefine buffer;
    drop_fetch_tile();
  end;

  for h : half_id do
    switch half[h].state
    case FILLING, READY:
      free_half(h);
    case ACTIVE:
      half[h].closed := true;
      if STOP_WAITS_FOR_GROUPS = 0 then
        free_half(h);
      end;
    end;
  end;
end;

rule "stop drained"
  phase = STOPPING & halves_free() & !buffer_valid
  & (axi_count = 0 | END_WAITS_FOR_AXI_DRAIN = 0)
  & (engines_idle() | STOP_WAITS_FOR_GROUPS = 0)
==>
begin
  if fetch_active then
    drop_fetch_tile();
  end;
  end_pass();
end;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  phase := IDLE;
  pass := 0;
  undefine fetch_seq;
  drop_fetch_tile();
  undefine axi;
  axi_count := 0;
  buffer_valid := false;
  undefine buffer;
  undefine dispatch_seq;
  undefine merge_seq;
  for e : engine_id do
    engine[e].state := E_IDLE;
    undefine engine[e].half;
    undefine engine[e].tag;
    undefine engine[e].group;
  end;
  for h : half_id do
    free_half(h);
  end;
end;

-- ----------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------

invariant "no work between passes"
  phase = IDLE
  -> (axi_count = 0 & !buffer_valid & !fetch_active & engines_idle() & halves_free());

invariant "bursts of one tile outstanding"
  phase = RUN & fetch_active
  -> forall i : 0..AXI_DEPTH-1 do
       i < axi_count -> same_tag(axi[i].tag, half[fetch_half].tag)
     end;

invariant "engines work on held halves"
  phase = RUN
  -> forall e : engine_id do
       engine[e].state != E_IDLE -> half[engine[e].half].state = ACTIVE
     end;
