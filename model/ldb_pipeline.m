-- ==========================================================================
-- ldb_pipeline.m
-- Cycle model of presence, requests, freeze and read-out
-- ==========================================================================
--
-- One rule is one core_clk cycle of load port 0: presence bits, outstanding
-- bits with generation, the request output register with its skid entry,
-- the rotating base, the held bundle, the freeze register, the macro read
-- data and bypass registers and the read-out stages C1 to C4. Every input of
-- the cycle is free: the bundle, mem_req0_ready, the return on the pins and
-- whether port 1's consume of the held bundle is present. All next-state
-- values are computed from the state at the start of the cycle.
--
-- Left out: port 1 other than its effect on the freeze, duplicate and
-- unexpected returns, core reset and the loop start held for a generation
-- still out (the message model covers these four), the descriptor port (each
-- loop start picks one of two window layouts), the error and stall counters,
-- the root clock gates, read-out stages C2 to C4 (they only follow C1 under
-- the same freeze), more than 3 slots or 3 iterations a loop, and a third
-- loop. A third loop passes in about 4 minutes but is cut to stay within the
-- time limit.

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  SLOTS       : 3;
  STREAMS     : 2;
  LINES       : 3;
  MAX_ITER    : 3;
  MAX_LOOP    : 2;
  QUEUE_DEPTH : 2;
  LAYOUTS     : 2;

type
  slot_t    : 0..SLOTS-1;
  offset_t  : 0..SLOTS;
  stream_t  : 0..STREAMS-1;
  pick_t    : 0..STREAMS;
  line_t    : 0..LINES-1;
  count_t   : 0..LINES;
  loop_t    : 0..MAX_LOOP;
  iter_t    : 0..MAX_ITER;
  gen_t     : 0..1;
  qindex_t  : 0..QUEUE_DEPTH-1;
  qcount_t  : 0..QUEUE_DEPTH;
  layout_t  : 0..LAYOUTS-1;
  start_t   : 0..LAYOUTS;

  line_id_t : record
    loop   : loop_t;
    stream : stream_t;
    line   : line_t;
  end;

  slot_state_t : record
    present     : boolean;
    data        : line_id_t;
    outstanding : boolean;
    gen         : gen_t;
    stale       : boolean;
  end;

  request_t : record
    slot : slot_t;
    gen  : gen_t;
    data : line_id_t;
  end;

  memory_entry_t : record
    valid : boolean;
    gen   : gen_t;
    data  : line_id_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  slots      : array [slot_t] of slot_state_t;
  queue      : array [qindex_t] of request_t;
  queued     : qcount_t;
  memory     : array [slot_t] of memory_entry_t;

  generation : gen_t;
  active     : boolean;
  loop_count : loop_t;
  layout     : layout_t;
  iteration  : iter_t;
  next_line  : array [stream_t] of count_t;
  armed      : array [stream_t] of boolean;

  freeze        : boolean;
  held          : boolean;
  held_start    : boolean;
  held_end      : boolean;
  held_consume  : boolean;
  held_offset   : slot_t;
  held_other    : boolean;
  held_void     : boolean;
  classified    : boolean;

  read_data     : line_id_t;
  bypass        : line_id_t;
  c1_valid      : boolean;
  c1_void       : boolean;
  c1_bypass     : boolean;
  c1_expect     : line_id_t;

-- ==========================================================================
-- Window layouts
-- ==========================================================================

function window_offset(l : layout_t; x : stream_t) : slot_t;
begin
  if l = 0 then
    if x = 0 then return 0; else return 1; endif;
  else
    if x = 0 then return 0; else return 2; endif;
  endif;
end;

function window_depth(l : layout_t; x : stream_t) : count_t;
begin
  if l = 0 then
    if x = 0 then return 1; else return 2; endif;
  else
    if x = 0 then return 2; else return 1; endif;
  endif;
end;

function line_count(x : stream_t) : count_t;
begin
  if x = 0 then return 3; else return 2; endif;
end;

function window_line(l : layout_t; x : stream_t; i : iter_t; s : slot_t) : count_t;
begin
  for d : 0..SLOTS-1 do
    if d < window_depth(l, x) & (window_offset(l, x) + i + d) % SLOTS = s then
      return i + d;
    endif;
  endfor;
  return LINES;
end;

function owner(l : layout_t; i : iter_t; s : slot_t) : pick_t;
begin
  for x : stream_t do
    if window_line(l, x, i, s) < LINES then
      return x;
    endif;
  endfor;
  return STREAMS;
end;

-- Stream x may queue its next line this cycle
function eligible(x : stream_t) : boolean;
begin
  return armed[x]
    & next_line[x] < line_count(x)
    & next_line[x] < iteration + window_depth(layout, x)
    & queued < QUEUE_DEPTH
    & !slots[(window_offset(layout, x) + next_line[x]) % SLOTS].outstanding;
end;

-- Slot that stream x releases when iteration i ends
function released_by(x : stream_t; i : iter_t) : slot_t;
begin
  return (window_offset(layout, x) + i) % SLOTS;
end;

-- ==========================================================================
-- Reset state
-- ==========================================================================

startstate
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].present := false;
    slots[s].outstanding := false;
    slots[s].stale := false;
    undefine memory[s];
    memory[s].valid := false;
  endfor;
  undefine queue;
  queued := 0;
  generation := 0;
  active := false;
  loop_count := 0;
  undefine layout;
  iteration := 0;
  for x : stream_t do
    next_line[x] := 0;
    armed[x] := false;
  endfor;
  freeze := false;
  held := false;
  held_start := false;
  held_end := false;
  held_consume := false;
  undefine held_offset;
  held_other := false;
  held_void := false;
  classified := false;
  undefine read_data;
  undefine bypass;
  c1_valid := false;
  c1_void := false;
  c1_bypass := false;
  undefine c1_expect;
end;

-- ==========================================================================
-- One core_clk cycle
-- ==========================================================================
--
-- Bundle inputs (it, c, start, en) count only when freeze is low. hold says
-- that port 1's consume of the bundle is absent this cycle, ret names the
-- slot whose return is on the pins (SLOTS for none), pick the stream that the
-- arbiter grants and ready is mem_req0_ready.

ruleset it : boolean; c : offset_t; start : start_t; en : boolean; hold : boolean;
        ret : offset_t; pick : pick_t; ready : boolean do
  rule "cycle"
    (freeze -> (!it & c = SLOTS & start = LAYOUTS & !en))
    & (queued = 0 -> !ready)
    & (ret != SLOTS -> memory[ret].valid)
    & (start != LAYOUTS -> (!active & loop_count < MAX_LOOP))
    & (it -> (active & start = LAYOUTS & iteration < MAX_ITER))
    & ((c != SLOTS | hold | en) -> (active | start != LAYOUTS))
    & (hold -> (!freeze | held_other))
    & (pick = STREAMS -> forall y : stream_t do !eligible(y) endforall)
    & (pick != STREAMS -> eligible(pick))
  ==>
  var
    -- bundle in work this cycle
    b_valid, b_start, b_end, b_consume, b_first : boolean;
    b_offset   : slot_t;
    b_layout   : layout_t;

    -- state after this cycle's loop start
    started    : boolean;
    cur_gen    : gen_t;
    cur_layout : layout_t;
    cur_iter   : iter_t;

    -- return on the pins
    r_write, r_old : boolean;
    r_slot     : slot_t;
    r_data     : line_id_t;

    -- lookup
    s          : slot_t;
    released   : array [slot_t] of boolean;
    present    : boolean;
    from_pins  : boolean;
    will       : boolean;
    x          : pick_t;
    k          : count_t;
    complete   : boolean;
    consumed   : boolean;
    is_void    : boolean;
    expect     : line_id_t;

    -- request issue
    q_slot     : slot_t;
    advance    : boolean;
  begin
    -- Bundle in work
    if !freeze then
      b_valid := it | start != LAYOUTS | en | c != SLOTS | hold;
      b_start := start != LAYOUTS;
      b_end := en;
      b_consume := (c != SLOTS);
      if b_consume then b_offset := c; else undefine b_offset; endif;
      if b_start then b_layout := start; else undefine b_layout; endif;
      b_first := true;
    else
      b_valid := held;
      b_start := held_start;
      b_end := held_end;
      b_consume := held_consume;
      if b_consume then b_offset := held_offset; else undefine b_offset; endif;
      if held_start then b_layout := layout; else undefine b_layout; endif;
      b_first := !classified;
    endif;

    -- Loop start, if no slot of the next generation is outstanding or queued
    started := false;
    if b_valid & b_start then
      started := true;
      for t : slot_t do
        if slots[t].outstanding & slots[t].gen != generation then
          started := false;
        endif;
      endfor;
    endif;
    cur_gen := generation;
    cur_iter := iteration;
    if active then cur_layout := layout; else undefine cur_layout; endif;
    if started then
      cur_gen := 1 - generation;
      cur_iter := 0;
      cur_layout := b_layout;
    endif;

    -- Iteration advance and the slots it releases
    for t : slot_t do released[t] := false; endfor;
    if b_valid & !freeze & it then
      for y : stream_t do
        if armed[y] then
          released[released_by(y, iteration)] := true;
        endif;
      endfor;
      cur_iter := iteration + 1;
    endif;

    -- Return on the pins, checked against the state at the start of the cycle
    r_write := false;
    r_old := false;
    undefine r_slot;
    undefine r_data;
    if ret != SLOTS then
      r_slot := ret;
      r_data := memory[ret].data;
      if slots[ret].outstanding & slots[ret].gen = memory[ret].gen then
        if memory[ret].gen = generation & !slots[ret].stale & !released[ret] then
          r_write := true;
        else
          r_old := true;
        endif;
      endif;
      assert r_write | r_old "genuine return dropped as unexpected";
    endif;

    -- Consume lookup, after this cycle's start and advance
    complete := b_valid & !(b_start & !started);
    consumed := false;
    is_void := false;
    present := false;
    from_pins := false;
    undefine s;
    undefine expect;
    if complete & b_consume then
      s := (cur_iter + b_offset) % SLOTS;
      if !started & !released[s] then
        present := slots[s].present;
        from_pins := r_write & r_slot = s;
      endif;

      if present | from_pins then
        consumed := true;
      elsif freeze & held_void then
        is_void := true;
      else
        complete := false;
      endif;

      -- Classification at the first lookup; a void consume completes in the next cycle
      if !(present | from_pins) & b_first then
        will := false;
        x := owner(cur_layout, cur_iter, s);
        if x != STREAMS then
          k := window_line(cur_layout, x, cur_iter, s);
          will := k < line_count(x) & (started | k >= next_line[x]);
        endif;
        -- A slot released by this bundle counts as not outstanding, because
        -- its return will be dropped as stale
        held_void := !will & !(!started & !released[s] & slots[s].outstanding & !slots[s].stale & slots[s].gen = cur_gen);
        classified := true;
      endif;

      -- Line that the window rule gives this consume
      x := owner(cur_layout, cur_iter, s);
      if x != STREAMS then
        k := window_line(cur_layout, x, cur_iter, s);
        if k < line_count(x) then
          if started then
            expect.loop := loop_count + 1;
          else
            expect.loop := loop_count;
          endif;
          expect.stream := x;
          expect.line := k;
        endif;
      endif;
      if consumed then
        assert x != STREAMS & k < line_count(x) "consume found a line in a slot that no stream owns";
      endif;
    endif;
    if complete & hold then
      complete := false;
    endif;

    -- Read-out stages advance on every cycle with freeze low
    advance := !freeze;
    if advance then
      if c1_valid & !c1_void then
        if c1_bypass then
          assert bypass = c1_expect "bypass delivered another line";
        else
          assert read_data = c1_expect "macro delivered another line";
        endif;
      endif;
      c1_valid := false;
      c1_void := false;
      c1_bypass := false;
      undefine c1_expect;
      undefine read_data;
      undefine bypass;
    endif;

    -- Macro read and bypass load at the completion edge
    if complete & b_consume then
      assert !c1_valid "consume read while C1 still holds an entry";
      c1_valid := true;
      c1_void := is_void;
      c1_expect := expect;
      if from_pins then
        c1_bypass := true;
        bypass := r_data;
      elsif consumed then
        read_data := slots[s].data;
      endif;
    endif;

    -- Request issue from the state at the start of the cycle
    undefine q_slot;
    if pick != STREAMS then
      q_slot := (window_offset(layout, pick) + next_line[pick]) % SLOTS;
    endif;

    -- Channel acceptance
    if queued > 0 & ready then
      assert !memory[queue[0].slot].valid "second request to one slot in memory";
      memory[queue[0].slot].valid := true;
      memory[queue[0].slot].gen := queue[0].gen;
      memory[queue[0].slot].data := queue[0].data;
      for q : qindex_t do
        if q + 1 < queued then queue[q] := queue[q + 1]; endif;
      endfor;
      queued := queued - 1;
      undefine queue[queued];
    endif;

    -- Return effects
    if ret != SLOTS then
      memory[ret].valid := false;
      undefine memory[ret].gen;
      undefine memory[ret].data;
      slots[ret].outstanding := false;
      undefine slots[ret].gen;
      slots[ret].stale := false;
      if r_write then
        slots[ret].present := true;
        slots[ret].data := r_data;
      endif;
    endif;

    -- Consume clears its line
    if consumed then
      slots[s].present := false;
      undefine slots[s].data;
    endif;

    -- Request enters the output register: slot reserved, presence cleared
    if !isundefined(q_slot) then
      queue[queued].slot := q_slot;
      queue[queued].gen := generation;
      queue[queued].data.loop := loop_count;
      queue[queued].data.stream := pick;
      queue[queued].data.line := next_line[pick];
      queued := queued + 1;
      slots[q_slot].outstanding := true;
      slots[q_slot].gen := generation;
      slots[q_slot].stale := false;
      slots[q_slot].present := false;
      undefine slots[q_slot].data;
      next_line[pick] := next_line[pick] + 1;
    endif;

    -- Released slots lose their line; a request still out becomes stale
    for t : slot_t do
      if released[t] then
        slots[t].present := false;
        undefine slots[t].data;
        if slots[t].outstanding & !(ret = t) & slots[t].gen = generation then
          slots[t].stale := true;
        endif;
      endif;
    endfor;
    if b_valid & !freeze & it then
      for y : stream_t do
        if armed[y] & next_line[y] = iteration & next_line[y] < line_count(y) then
          next_line[y] := next_line[y] + 1;
        endif;
      endfor;
      iteration := iteration + 1;
    endif;

    -- Loop start takes effect
    if started then
      generation := cur_gen;
      loop_count := loop_count + 1;
      layout := cur_layout;
      iteration := 0;
      active := true;
      for t : slot_t do
        slots[t].present := false;
        undefine slots[t].data;
      endfor;
      for y : stream_t do
        armed[y] := true;
        next_line[y] := 0;
      endfor;
    endif;

    -- Bundle completes or is held
    if complete then
      if b_end then
        active := false;
        for y : stream_t do
          armed[y] := false;
          next_line[y] := 0;
        endfor;
        undefine layout;
      endif;
      held := false;
      held_start := false;
      held_end := false;
      held_consume := false;
      undefine held_offset;
      held_other := false;
      held_void := false;
      classified := false;
      freeze := false;
    elsif b_valid then
      held := true;
      held_start := b_start & !started;
      held_end := b_end;
      held_consume := b_consume & !consumed;
      if held_consume then held_offset := b_offset; else undefine held_offset; endif;
      held_other := hold;
      if held_start then layout := b_layout; endif;
      if !held_consume then
        held_void := false;
        classified := false;
      endif;
      freeze := true;
    endif;
  end;
endruleset;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "freeze is high exactly while a bundle is held"
  freeze = held;

invariant "present line belongs to the window owner"
  forall s : slot_t do
    (active & slots[s].present) ->
      (owner(layout, iteration, s) != STREAMS
       & slots[s].data.loop = loop_count
       & slots[s].data.stream = owner(layout, iteration, s)
       & slots[s].data.line = window_line(layout, owner(layout, iteration, s), iteration, s))
  endforall;

invariant "queued or accepted request is reserved"
  forall s : slot_t do
    memory[s].valid -> (slots[s].outstanding & slots[s].gen = memory[s].gen)
  endforall
  & forall q : qindex_t do
    q < queued -> (slots[queue[q].slot].outstanding & slots[queue[q].slot].gen = queue[q].gen)
  endforall;

liveness "freeze ends"
  !freeze;

liveness "read-out drains"
  !c1_valid;
