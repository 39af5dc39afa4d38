-- ==========================================================================
-- ldb_message.m
-- Request and return messages of one load port
-- ==========================================================================
--
-- One load port with 3 slots, 2 streams, a 1-bit generation, a request
-- register with a skid entry and a data memory that reorders, delays and
-- duplicates returns. Each step is one message or one bundle action, not one
-- clock cycle. The core may consume any offset, skip a consume or end a loop
-- at any time, so schedule errors are covered as well as normal operation.
--
-- Left out: the second port and channel (channels never meet on a slot),
-- descriptors (each loop start picks one of two window layouts), counters
-- other than the checks on which branch counts an error, consumes outside a
-- loop, a loop start while a loop is active, and more than 3 loops or 3
-- iterations a loop. The liveness checks run with RESET_ON false, because a
-- reset is reachable from every state; a reset returns block and memory to
-- the start state, so the reset-free run covers every state after one.

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  SLOTS       : 3;
  STREAMS     : 2;
  LINES       : 3;
  MAX_ITER    : 3;
  MAX_LOOP    : 3;
  QUEUE_DEPTH : 2;
  LAYOUTS     : 2;
  RESET_ON    : true;

type
  slot_t    : 0..SLOTS-1;
  offset_t  : 0..SLOTS;
  stream_t  : 0..STREAMS-1;
  line_t    : 0..LINES-1;
  count_t   : 0..LINES;
  loop_t    : 0..MAX_LOOP;
  iter_t    : 0..MAX_ITER;
  gen_t     : 0..1;
  qindex_t  : 0..QUEUE_DEPTH-1;
  qcount_t  : 0..QUEUE_DEPTH;
  layout_t  : 0..LAYOUTS-1;

  line_id_t : record
    loop   : loop_t;
    stream : stream_t;
    line   : line_t;
  end;

  slot_state_t : record
    present     : boolean;
    data        : line_id_t;
    outstanding : boolean;
    accepted    : boolean;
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

  memory_slot_t : record
    request   : memory_entry_t;
    duplicate : memory_entry_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  slots      : array [slot_t] of slot_state_t;
  queue      : array [qindex_t] of request_t;
  queued     : qcount_t;
  memory     : array [slot_t] of memory_slot_t;

  generation : gen_t;
  active     : boolean;
  loop_count : loop_t;
  layout     : layout_t;
  iteration  : iter_t;
  next_line  : array [stream_t] of count_t;
  armed      : array [stream_t] of boolean;

  held          : boolean;
  held_start    : boolean;
  held_end      : boolean;
  held_consume  : boolean;
  held_offset   : slot_t;
  classified    : boolean;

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

-- Slot of line k is (O + k) mod SLOTS. A slot is in stream x's window at
-- iteration i when it holds one of lines i to i+W-1.
function window_line(x : stream_t; i : iter_t; s : slot_t) : count_t;
var j : 0..SLOTS;
begin
  for d : 0..SLOTS-1 do
    if d < window_depth(layout, x) & (window_offset(layout, x) + i + d) % SLOTS = s then
      return i + d;
    endif;
  endfor;
  return LINES;
end;

-- Owner of a slot by the window rule: stream, or STREAMS for none
function owner(i : iter_t; s : slot_t) : 0..STREAMS;
begin
  for x : stream_t do
    if armed[x] & window_line(x, i, s) < LINES then
      return x;
    endif;
  endfor;
  return STREAMS;
end;

function owner_line(i : iter_t; s : slot_t) : count_t;
var x : 0..STREAMS;
begin
  x := owner(i, s);
  if x = STREAMS then return LINES; endif;
  return window_line(x, i, s);
end;

function slot_busy(s : slot_t) : boolean;
begin
  return slots[s].outstanding;
end;

-- ==========================================================================
-- Loop start, end and iteration
-- ==========================================================================

procedure do_start(l : layout_t);
begin
  generation := 1 - generation;
  loop_count := loop_count + 1;
  layout := l;
  iteration := 0;
  active := true;
  for s : slot_t do
    slots[s].present := false;
    undefine slots[s].data;
  endfor;
  for x : stream_t do
    armed[x] := true;
    next_line[x] := 0;
  endfor;
end;

function start_allowed() : boolean;
begin
  for s : slot_t do
    if slots[s].outstanding & slots[s].gen != generation then
      return false;
    endif;
  endfor;
  return true;
end;

procedure do_end();
begin
  active := false;
  for x : stream_t do
    armed[x] := false;
    next_line[x] := 0;
  endfor;
  undefine layout;
end;

-- Slots released at an iteration advance. A line that was never consumed
-- is discarded and its return marked stale, and a line that was never
-- requested is skipped.
procedure release_slots();
var s : slot_t;
begin
  for x : stream_t do
    if armed[x] then
      s := (window_offset(layout, x) + iteration) % SLOTS;
      slots[s].present := false;
      undefine slots[s].data;
      if slots[s].outstanding & slots[s].gen = generation then
        slots[s].stale := true;
      endif;
      if next_line[x] = iteration & next_line[x] < line_count(x) then
        next_line[x] := next_line[x] + 1;
      endif;
    endif;
  endfor;
end;

procedure do_iter();
begin
  release_slots();
  iteration := iteration + 1;
end;

-- ==========================================================================
-- Bundle completion
-- ==========================================================================

procedure finish_bundle();
begin
  if held_end then
    do_end();
  endif;
  held := false;
  held_start := false;
  held_end := false;
  held_consume := false;
  undefine held_offset;
  classified := false;
end;

procedure check_delivery(s : slot_t; i : iter_t);
var x : 0..STREAMS;
begin
  x := owner(i, s);
  assert x != STREAMS "consume got a line of a slot that no stream owns";
  assert slots[s].data.loop = loop_count "consume got a line of another loop";
  assert slots[s].data.stream = x "consume got a line of another stream";
  assert slots[s].data.line = window_line(x, i, s) "consume got another line of its stream";
end;

-- A void consume is correct only if its line will never arrive
procedure check_void(s : slot_t; i : iter_t);
var x : 0..STREAMS;
    k : count_t;
begin
  x := owner(i, s);
  if x != STREAMS then
    k := window_line(x, i, s);
    assert !(k < line_count(x) & k >= next_line[x]) "void consume of a line that its stream will request";
    assert !(slots[s].outstanding & !slots[s].stale & slots[s].gen = generation) "void consume of a line in flight";
  endif;
end;

function will_request(s : slot_t; i : iter_t) : boolean;
var x : 0..STREAMS;
    k : count_t;
begin
  x := owner(i, s);
  if x = STREAMS then return false; endif;
  k := window_line(x, i, s);
  return k < line_count(x) & k >= next_line[x];
end;

procedure step_bundle();
var s : slot_t;
    i : iter_t;
begin
  if held_start then
    if !start_allowed() then
      return;
    endif;
    held_start := false;
  endif;

  if held_consume then
    i := iteration;
    s := (i + held_offset) % SLOTS;
    if slots[s].present then
      check_delivery(s, i);
      slots[s].present := false;
      undefine slots[s].data;
      held_consume := false;
    elsif !classified then
      classified := true;
      if !((slots[s].outstanding & !slots[s].stale & slots[s].gen = generation) | will_request(s, i)) then
        check_void(s, i);
        held_consume := false;
      endif;
    endif;
  endif;

  if !held_consume then
    finish_bundle();
  endif;
end;

-- ==========================================================================
-- Core
-- ==========================================================================

ruleset it : boolean; c : offset_t; st : boolean; en : boolean; l : layout_t do
  rule "bundle"
    !held
    & (st | it | en | c != SLOTS)
    & (st -> (!active & loop_count < MAX_LOOP))
    & (!st -> l = 0)
    & (it -> (active & !st & iteration < MAX_ITER))
    & (c != SLOTS -> (active | st))
    & (en -> (active | st))
  ==>
  begin
    held := true;
    held_start := st;
    held_end := en;
    held_consume := (c != SLOTS);
    if c != SLOTS then held_offset := c; endif;
    classified := false;
    if st then
      if start_allowed() then
        do_start(l);
        held_start := false;
      else
        -- Held start: the layout is kept in the layout field until it acts
        layout := l;
      endif;
    endif;
    -- The advance acts when the bundle is taken, so a held consume of a
    -- newly opened window entry can be requested while the core is frozen
    if it then
      do_iter();
    endif;
    step_bundle();
  end;
endruleset;

rule "held bundle"
  held
==>
begin
  if held_start & start_allowed() then
    do_start(layout);
    held_start := false;
  endif;
  step_bundle();
end;

-- ==========================================================================
-- Request generators and channel
-- ==========================================================================

ruleset x : stream_t do
  rule "request"
    armed[x]
    & !held_start
    & next_line[x] < line_count(x)
    & next_line[x] < iteration + window_depth(layout, x)
    & queued < QUEUE_DEPTH
    & !slot_busy((window_offset(layout, x) + next_line[x]) % SLOTS)
  ==>
  var s : slot_t;
  begin
    s := (window_offset(layout, x) + next_line[x]) % SLOTS;
    queue[queued].slot := s;
    queue[queued].gen := generation;
    queue[queued].data.loop := loop_count;
    queue[queued].data.stream := x;
    queue[queued].data.line := next_line[x];
    queued := queued + 1;
    slots[s].outstanding := true;
    slots[s].accepted := false;
    slots[s].stale := false;
    slots[s].gen := generation;
    slots[s].present := false;
    undefine slots[s].data;
    next_line[x] := next_line[x] + 1;
  end;
endruleset;

rule "accept"
  queued > 0
==>
var s : slot_t;
begin
  s := queue[0].slot;
  assert !memory[s].request.valid "second request to one slot in memory";
  memory[s].request.valid := true;
  memory[s].request.gen := queue[0].gen;
  memory[s].request.data := queue[0].data;
  if memory[s].duplicate.valid & memory[s].duplicate.gen = queue[0].gen then
    memory[s].duplicate.valid := false;
    undefine memory[s].duplicate;
    memory[s].duplicate.valid := false;
  endif;
  slots[s].accepted := true;
  for q : qindex_t do
    if q + 1 < queued then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

-- ==========================================================================
-- Returns
-- ==========================================================================

procedure do_return(s : slot_t; g : gen_t; d : line_id_t; genuine : boolean);
begin
  if slots[s].outstanding & slots[s].accepted & slots[s].gen = g & g = generation & !slots[s].stale then
    assert genuine "duplicate return written";
    slots[s].present := true;
    slots[s].data := d;
    slots[s].outstanding := false;
    slots[s].accepted := false;
    undefine slots[s].gen;
    slots[s].stale := false;
  elsif slots[s].outstanding & slots[s].accepted & slots[s].gen = g then
    assert genuine "duplicate return cleared an outstanding request";
    slots[s].outstanding := false;
    slots[s].accepted := false;
    undefine slots[s].gen;
    slots[s].stale := false;
  else
    -- RETURN error: counted, nothing else changes
    assert !genuine "genuine return dropped as unexpected";
  endif;
end;

ruleset s : slot_t; keep : boolean do
  rule "return"
    memory[s].request.valid
  ==>
  var g : gen_t;
      d : line_id_t;
  begin
    g := memory[s].request.gen;
    d := memory[s].request.data;
    memory[s].request.valid := false;
    undefine memory[s].request.gen;
    undefine memory[s].request.data;
    if keep then
      memory[s].duplicate.valid := true;
      memory[s].duplicate.gen := g;
      memory[s].duplicate.data := d;
    endif;
    do_return(s, g, d, true);
  end;
endruleset;

ruleset s : slot_t do
  rule "duplicate return"
    memory[s].duplicate.valid
  ==>
  var g : gen_t;
      d : line_id_t;
  begin
    g := memory[s].duplicate.gen;
    d := memory[s].duplicate.data;
    undefine memory[s].duplicate;
    memory[s].duplicate.valid := false;
    do_return(s, g, d, false);
  end;
endruleset;

-- ==========================================================================
-- Reset
-- ==========================================================================

procedure reset_all();
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].present := false;
    slots[s].outstanding := false;
    slots[s].accepted := false;
    slots[s].stale := false;
    undefine memory[s];
    memory[s].request.valid := false;
    memory[s].duplicate.valid := false;
  endfor;
  undefine queue;
  queued := 0;
  generation := 0;
  active := false;
  undefine layout;
  iteration := 0;
  for x : stream_t do
    next_line[x] := 0;
    armed[x] := false;
  endfor;
  held := false;
  held_start := false;
  held_end := false;
  held_consume := false;
  undefine held_offset;
  classified := false;
end;

startstate
begin
  loop_count := 0;
  reset_all();
end;

-- The data memory discards every accepted request and its return queue
rule "core reset"
  RESET_ON
==>
begin
  reset_all();
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "present line belongs to the window owner"
  forall s : slot_t do
    (active & slots[s].present) ->
      (owner(iteration, s) != STREAMS
       & slots[s].data.loop = loop_count
       & slots[s].data.stream = owner(iteration, s)
       & slots[s].data.line = owner_line(iteration, s))
  endforall;

invariant "requests of a stream leave in line order"
  forall p : qindex_t do forall q : qindex_t do
    (p < q & q < queued & queue[p].data.stream = queue[q].data.stream & queue[p].data.loop = queue[q].data.loop)
      -> queue[p].data.line < queue[q].data.line
  endforall endforall
  & forall p : qindex_t do forall s : slot_t do
    (p < queued & memory[s].request.valid & memory[s].request.data.stream = queue[p].data.stream
     & memory[s].request.data.loop = queue[p].data.loop)
      -> memory[s].request.data.line < queue[p].data.line
  endforall endforall;

invariant "one request per slot in the channel or memory"
  forall s : slot_t do
    (memory[s].request.valid -> (slots[s].outstanding & slots[s].accepted))
  endforall;

liveness "every held bundle completes"
  RESET_ON | !held;

liveness "every request returns"
  RESET_ON | (queued = 0 & forall s : slot_t do !slots[s].outstanding endforall);
