-- ----------------------------------------------------------------------
-- allocator.m    Cycle model of the bank allocator pipeline
-- ----------------------------------------------------------------------

-- One rule firing is one clk_core edge. Every register below is loaded from
-- the values it saw in the cycle before, as in the RTL. Fields of an idle
-- register are undefined, so that reading one is reported as an X.

-- Two credits are the fewest with which a returned credit is spent while an
-- older request of the same engine still waits in its queue. Reads in
-- flight per engine, counted up to the crossbar register, reach CREDITS + 1,
-- the size of the tag space here.
const
  ENGINES          : 2;
  GROUPS           : 2;
  HALVES           : 2;
  CREDITS          : 2;
  TAGS             : 3;
  BUILDER_ROWS     : 2;
  TILE_GROUPS      : 1;

  -- Design choices, true as built. Each false setting gives a counterexample.
  DONE_AFTER_DRAIN : true;
  BUILDER_YIELDS   : true;

  ACTION_NONE      : 0;

type
  engine_t     : 0..ENGINES-1;
  group_t      : 0..GROUPS-1;
  half_t       : 0..HALVES-1;
  tag_t        : scalarset(TAGS);
  slot_t       : 0..CREDITS-1;
  action_t     : 0..2*GROUPS;

  half_state_t : enum { FREE, FILLING, READY, ACTIVE };

  request_t : record
    valid : boolean;
    tag   : tag_t;
    group : group_t;
    half  : half_t;
  end;

  -- Identity of the word an SRAM read returns: the address that was read
  -- (engine and tag stand for the per-bank word address).
  word_t : record
    valid  : boolean;
    engine : engine_t;
    tag    : tag_t;
    group  : group_t;
    half   : half_t;
  end;

  grant_t : record
    valid : boolean;
    tag   : tag_t;
    group : group_t;
  end;

  response_t : record
    valid : boolean;
    tag   : tag_t;
    data  : word_t;
  end;

  context_t : record
    active  : boolean;
    issuing : boolean;
    half    : half_t;
  end;

var
  -- ----------------------------------------------------------------------
  -- Engines
  -- ----------------------------------------------------------------------
  credits      : array [engine_t] of 0..CREDITS;
  request      : array [engine_t] of request_t;
  busy         : array [engine_t] of array [tag_t] of boolean;
  tag_group    : array [engine_t] of array [tag_t] of group_t;
  context      : array [engine_t] of context_t;

  -- ----------------------------------------------------------------------
  -- Bank array
  -- ----------------------------------------------------------------------
  queue_length : array [engine_t] of 0..CREDITS;
  queue        : array [engine_t] of array [slot_t] of request_t;
  credit_out   : array [engine_t] of boolean;
  priority     : group_t;
  grant_sram   : array [engine_t] of grant_t;
  grant_read   : array [engine_t] of grant_t;
  sram_out     : array [group_t] of word_t;
  read_done    : array [group_t] of boolean;
  read_reg     : array [group_t] of word_t;
  crossbar     : array [engine_t] of response_t;
  written      : array [half_t] of array [group_t] of boolean;

  -- ----------------------------------------------------------------------
  -- Halves, builder, dispatcher
  -- ----------------------------------------------------------------------
  half_state   : array [half_t] of half_state_t;
  to_dispatch  : array [half_t] of 0..TILE_GROUPS;
  running      : array [half_t] of 0..TILE_GROUPS;
  older_half   : half_t;
  builder_busy : boolean;
  builder_half : half_t;
  builder_row  : 0..BUILDER_ROWS;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function free_tag_count(e : engine_t) : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for t : tag_t do
    if !busy[e][t] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Tags form a scalarset, so taking the first free one loses nothing: every
-- free tag is interchangeable with the others. An engine holding a credit
-- must find a free tag, which checks the bound on outstanding reads.
function first_free_tag(e : engine_t) : tag_t;
var chosen : tag_t;
begin
  undefine chosen;
  for t : tag_t do
    if isundefined(chosen) & !busy[e][t] then
      chosen := t;
    endif;
  endfor;
  assert !isundefined(chosen) "no free tag";
  return chosen;
end;

function outstanding(e : engine_t) : 0..TAGS;
begin
  return TAGS - free_tag_count(e);
end;

function can_issue(e : engine_t; action : action_t) : boolean;
begin
  if action = ACTION_NONE then
    return true;
  endif;
  return context[e].active
       & context[e].issuing
       & credits[e] > 0;
end;

function tag_copies(e : engine_t; t : tag_t) : 0..8;
var count : 0..8;
begin
  count := 0;
  if request[e].valid & request[e].tag = t then
    count := count + 1;
  endif;
  for s : slot_t do
    if s < queue_length[e] then
      if queue[e][s].tag = t then
        count := count + 1;
      endif;
    endif;
  endfor;
  if grant_sram[e].valid & grant_sram[e].tag = t then
    count := count + 1;
  endif;
  if grant_read[e].valid & grant_read[e].tag = t then
    count := count + 1;
  endif;
  if crossbar[e].valid & crossbar[e].tag = t then
    count := count + 1;
  endif;
  return count;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_grant(var g : grant_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_response(var r : response_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_context(var c : context_t);
begin
  undefine c;
  c.active := false;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for e : engine_t do
    credits[e] := CREDITS;
    clear_request(request[e]);
    for t : tag_t do
      busy[e][t] := false;
      undefine tag_group[e][t];
    endfor;
    clear_context(context[e]);
    queue_length[e] := 0;
    for s : slot_t do
      clear_request(queue[e][s]);
    endfor;
    credit_out[e] := false;
    clear_grant(grant_sram[e]);
    clear_grant(grant_read[e]);
    clear_response(crossbar[e]);
  endfor;

  priority := 0;
  for g : group_t do
    clear_word(sram_out[g]);
    read_done[g] := false;
    clear_word(read_reg[g]);
  endfor;

  for h : half_t do
    for g : group_t do
      written[h][g] := false;
    endfor;
    half_state[h] := FREE;
    to_dispatch[h] := 0;
    running[h] := 0;
  endfor;
  older_half := 0;
  builder_busy := false;
  builder_half := 0;
  builder_row := 0;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- Engine action: 0 idle, 1 + 2g read of row group g, 2 + 2g the same read
-- as the last of the group. Builder: 0 no write, 1 write, 2 urgent write.
-- The builder offers a write in every cycle of a fill.
-- The ruleset names one action per engine, so ENGINES stays at 2.
ruleset action0 : action_t; action1 : action_t; builder_action : 0..2 do
rule "clock"
  can_issue(0, action0) & can_issue(1, action1) & (builder_action = 0) = !builder_busy
==>
var
  action        : array [engine_t] of action_t;
  wanted        : array [engine_t] of array [group_t] of boolean;
  engine_free   : array [engine_t] of boolean;
  group_free    : array [group_t] of boolean;
  granted       : array [engine_t] of boolean;
  granted_group : array [engine_t] of group_t;
  granted_slot  : array [engine_t] of slot_t;
  granted_req   : array [engine_t] of request_t;
  read_engine   : array [group_t] of engine_t;
  is_read       : array [group_t] of boolean;
  write_offer   : boolean;
  write_group   : group_t;
  write_accept  : boolean;
  diagonal      : group_t;
  found         : boolean;
  t             : tag_t;
  h             : half_t;
  next_read_reg : array [group_t] of word_t;
  next_sram_out : array [group_t] of word_t;
  next_crossbar : array [engine_t] of response_t;
begin
  action[0] := action0;
  action[1] := action1;

  -- Requests per engine and row group
  for e : engine_t do
    engine_free[e] := true;
    granted[e] := false;
    undefine granted_group[e];
    undefine granted_slot[e];
    for g : group_t do
      wanted[e][g] := false;
    endfor;
    for s : slot_t do
      if s < queue_length[e] then
        wanted[e][queue[e][s].group] := true;
      endif;
    endfor;
  endfor;
  for g : group_t do
    group_free[g] := true;
    is_read[g] := false;
    undefine read_engine[g];
  endfor;

  write_offer := builder_action != 0;
  undefine write_group;
  if write_offer then
    write_group := builder_row % GROUPS;
  endif;

  -- Wavefront from the rotating diagonal
  for step : group_t do
    diagonal := (priority + step) % GROUPS;
    for e : engine_t do
      for g : group_t do
        if (e + g) % GROUPS = diagonal & wanted[e][g] & engine_free[e] & group_free[g] then
          engine_free[e] := false;
          group_free[g] := false;
          granted[e] := true;
          granted_group[e] := g;
          is_read[g] := true;
          read_engine[g] := e;
        endif;
      endfor;
    endfor;
  endfor;

  -- An urgent write takes its row group from the engine granted there
  if builder_action = 2 then
    if is_read[write_group] then
      granted[read_engine[write_group]] := false;
      undefine granted_group[read_engine[write_group]];
      is_read[write_group] := false;
      undefine read_engine[write_group];
      group_free[write_group] := true;
    endif;
  endif;

  -- Builder takes a row group no engine was granted
  write_accept := false;
  if write_offer then
    if builder_action = 2 then
      write_accept := true;
    elsif BUILDER_YIELDS then
      write_accept := group_free[write_group];
    else
      write_accept := true;
    endif;
    if write_accept then
      assert !is_read[write_group] "read and write on one row group";
    endif;
  endif;

  -- Oldest queued request of the granted row group
  for e : engine_t do
    clear_request(granted_req[e]);
    if granted[e] then
      found := false;
      for s : slot_t do
        if !found & s < queue_length[e] then
          if queue[e][s].group = granted_group[e] then
            found := true;
            granted_slot[e] := s;
            granted_req[e] := queue[e][s];
          endif;
        endif;
      endfor;
      assert found "grant without request";
    endif;
  endfor;

  -- SRAM access at this edge
  for g : group_t do
    clear_word(next_sram_out[g]);
    if is_read[g] then
      h := granted_req[read_engine[g]].half;
      assert half_state[h] = ACTIVE "read of a half that is not active";
      assert written[h][g] "read of a row group not yet written";
      next_sram_out[g].valid := true;
      next_sram_out[g].engine := read_engine[g];
      next_sram_out[g].tag := granted_req[read_engine[g]].tag;
      next_sram_out[g].group := g;
      next_sram_out[g].half := h;
    endif;
  endfor;
  if write_accept then
    assert builder_busy "write without a filling half";
    assert half_state[builder_half] = FILLING "write to a half that is not filling";
    for e : engine_t do
      for s : slot_t do
        if s < queue_length[e] then
          assert queue[e][s].half != builder_half "write under a queued read";
        endif;
      endfor;
      if request[e].valid then
        assert request[e].half != builder_half "write under a requested read";
      endif;
    endfor;
    written[builder_half][write_group] := true;
  endif;

  -- Bank read register and crossbar
  -- The register holds its old word when no read came before. The model
  -- makes that word X, so that a crossbar reading it is reported.
  for g : group_t do
    if read_done[g] then
      next_read_reg[g] := sram_out[g];
    else
      clear_word(next_read_reg[g]);
    endif;
  endfor;
  for e : engine_t do
    clear_response(next_crossbar[e]);
    if grant_read[e].valid then
      next_crossbar[e].valid := true;
      next_crossbar[e].tag := grant_read[e].tag;
      next_crossbar[e].data := read_reg[grant_read[e].group];
    endif;
  endfor;

  -- Engine return flop takes the crossbar register
  for e : engine_t do
    if crossbar[e].valid then
      t := crossbar[e].tag;
      assert busy[e][t] "response to a tag not in flight";
      assert context[e].active "response with no group running";
      assert crossbar[e].data.valid "response data is X";
      assert crossbar[e].data.engine = e "response from another engine's address";
      assert crossbar[e].data.tag = t "response from another request's address";
      assert crossbar[e].data.group = tag_group[e][t] "response from the wrong row group";
      assert crossbar[e].data.half = context[e].half "response from the wrong half";
      assert half_state[context[e].half] = ACTIVE "response from a released half";
      busy[e][t] := false;
      undefine tag_group[e][t];
    endif;
  endfor;

  -- Pipeline registers
  for e : engine_t do
    crossbar[e] := next_crossbar[e];
    grant_read[e] := grant_sram[e];
    clear_grant(grant_sram[e]);
    if granted[e] then
      grant_sram[e].valid := true;
      grant_sram[e].tag := granted_req[e].tag;
      grant_sram[e].group := granted_group[e];
    endif;
  endfor;
  for g : group_t do
    read_reg[g] := next_read_reg[g];
    sram_out[g] := next_sram_out[g];
    read_done[g] := is_read[g];
  endfor;

  -- Queues drop the granted entry and take the engine request flop
  for e : engine_t do
    if granted[e] then
      for s : slot_t do
        if s >= granted_slot[e] & s + 1 < queue_length[e] then
          queue[e][s] := queue[e][s + 1];
        endif;
      endfor;
      queue_length[e] := queue_length[e] - 1;
      clear_request(queue[e][queue_length[e]]);
    endif;
    if request[e].valid then
      assert queue_length[e] < CREDITS "queue overflow";
      queue[e][queue_length[e]] := request[e];
      queue_length[e] := queue_length[e] + 1;
    endif;
  endfor;

  -- Credit return path, the engine counter taking the pulse directly
  for e : engine_t do
    if credit_out[e] then
      credits[e] := credits[e] + 1;
    endif;
    credit_out[e] := granted[e];
  endfor;

  -- Engine requests
  for e : engine_t do
    clear_request(request[e]);
    if action[e] != ACTION_NONE then
      t := first_free_tag(e);
      request[e].valid := true;
      request[e].tag := t;
      request[e].group := (action[e] - 1) / 2;
      request[e].half := context[e].half;
      busy[e][t] := true;
      tag_group[e][t] := request[e].group;
      credits[e] := credits[e] - 1;
      if (action[e] - 1) % 2 = 1 then
        context[e].issuing := false;
      endif;
    endif;
  endfor;

  -- Group done
  for e : engine_t do
    if context[e].active then
      if !context[e].issuing & (outstanding(e) = 0 | !DONE_AFTER_DRAIN) then
        h := context[e].half;
        running[h] := running[h] - 1;
        clear_context(context[e]);
      endif;
    endif;
  endfor;

  -- Half release
  for hh : half_t do
    if half_state[hh] = ACTIVE & to_dispatch[hh] = 0 & running[hh] = 0 then
      half_state[hh] := FREE;
    endif;
  endfor;

  -- Builder
  if write_accept then
    builder_row := builder_row + 1;
    if builder_row = BUILDER_ROWS then
      for g : group_t do
        assert written[builder_half][g] "half ready before every row group was written";
      endfor;
      half_state[builder_half] := READY;
      to_dispatch[builder_half] := TILE_GROUPS;
      builder_busy := false;
      builder_row := 0;
    endif;
  elsif !builder_busy then
    for hh : half_t do
      if !builder_busy & half_state[hh] = FREE then
        builder_busy := true;
        builder_half := hh;
        half_state[hh] := FILLING;
        for g : group_t do
          written[hh][g] := false;
        endfor;
        if half_state[1 - hh] = FREE | half_state[1 - hh] = FILLING then
          older_half := hh;
        else
          older_half := 1 - hh;
        endif;
      endif;
    endfor;
  endif;

  -- Dispatch in tile order
  for e : engine_t do
    if !context[e].active then
      found := false;
      for step : half_t do
        h := (older_half + step) % HALVES;
        if !found & (half_state[h] = READY | half_state[h] = ACTIVE) & to_dispatch[h] > 0 then
          found := true;
          to_dispatch[h] := to_dispatch[h] - 1;
          running[h] := running[h] + 1;
          half_state[h] := ACTIVE;
          context[e].active := true;
          context[e].issuing := true;
          context[e].half := h;
        endif;
      endfor;
    endif;
  endfor;

  priority := (priority + 1) % GROUPS;
end;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "credits conserved"
  forall e : engine_t do
    credits[e]
    + (credit_out[e] ? 1 : 0)
    + (request[e].valid ? 1 : 0)
    + queue_length[e] = CREDITS
  endforall;

invariant "every tag in flight exactly once"
  forall e : engine_t do
    forall t : tag_t do
      tag_copies(e, t) = (busy[e][t] ? 1 : 0)
    endforall
  endforall;

invariant "one read in the SRAM stage per engine"
  forall e : engine_t do
    forall g : group_t do
      forall g2 : group_t do
        (sram_out[g].valid & sram_out[g2].valid & g != g2)
        -> (sram_out[g].engine != e | sram_out[g2].engine != e)
      endforall
    endforall
  endforall;

invariant "requests only for active halves"
  forall e : engine_t do
    forall s : slot_t do
      s < queue_length[e] -> half_state[queue[e][s].half] = ACTIVE
    endforall
  endforall;

ruleset e : engine_t do
  liveness "engine finishes its group"
    !context[e].active;
endruleset;

liveness "builder finishes its tile"
  !builder_busy;

ruleset h : half_t do
  liveness "half is released"
    half_state[h] != ACTIVE;
endruleset;
