-- ATU slice pipeline, one clock edge per step

const
  -- Least issue spacing from a store or a group to a later group of the same
  -- word. Without the live write port, a store 3 slots ahead lands on the
  -- edge that ends the group's stage one and is missed, so that configuration
  -- needs a store spacing of 4.
  STORE_TO_ADD_SPACING : 3;
  ADD_TO_ADD_SPACING : 3;

  -- A load waits while a writer of its word issued in the last LOAD_WAIT
  -- edges. With writes at E+9 it can issue on the edge the write lands.
  LOAD_WAIT : 8;

  -- A plain compare of window positions orders a group at its first leaf,
  -- while the interface applies it at its highest leaf. This switch keeps the
  -- plain compare to show the difference.
  GROUP_AT_FIRST_LEAF : false;

  REQUESTS : 5;
  WORDS : 2;
  WINDOW : 3;

  -- pipeline ages, counted in edges after the issue edge
  WRITE_AGE : 9;
  STAGE_ONE_AGE : 6;

  -- Accumulate sources ahead of memory. The live write port gives stage one
  -- the store or group that lands at the end of its cycle. The earlier timing
  -- had no live port and took the same write from its result register, which
  -- holds groups only. RECORD_DEPTH counts the live port, so the registered
  -- record is one entry shorter.
  LIVE_WRITE_PORT : true;
  RESULT_REGISTER_SOURCE : false;
  RECORD_DEPTH : 6;
  HISTORY_DEPTH : RECORD_DEPTH - (LIVE_WRITE_PORT ? 1 : 0);

type
  RequestId : 0..REQUESTS-1;
  RequestCount : 0..REQUESTS;
  Word : 0..WORDS-1;
  WindowIndex : 1..WINDOW;
  WindowCount : 0..WINDOW;
  PipeAge : 0..WRITE_AGE-1;
  HistoryIndex : 0..HISTORY_DEPTH-1;
  WriterDistance : 0..WRITE_AGE;

  -- ADD_OPEN and ADD_CLOSE are the first and last leaf of a two-leaf group,
  -- ADD_LONE a group of one leaf.
  Kind : enum { LOAD, STORE, ADD_LONE, ADD_OPEN, ADD_CLOSE };
  Op : enum { READ, WRITE, GROUP };

  Token : 0..REQUESTS*(REQUESTS+1);
  Value : record
    size : RequestCount;
    item : array [1..REQUESTS] of Token;
  end;

  Request : record
    kind : Kind;
    word : Word;
  end;

  Entry : record
    id : RequestId;
    kind : Kind;
    word : Word;
    complete : boolean;
    mate : RequestId;
  end;

  -- The value of a group is its memory read from age 1 and its sum from
  -- stage one on.
  Stage : record
    busy : boolean;
    op : Op;
    id : RequestId;
    mate : RequestId;
    word : Word;
    value : Value;
  end;

  Write : record
    busy : boolean;
    op : Op;
    word : Word;
    value : Value;
  end;

var
  program : array [RequestId] of Request;
  chosen : RequestCount;

  arrived : RequestCount;
  window_count : WindowCount;
  window : array [WindowIndex] of Entry;
  pipe : array [PipeAge] of Stage;
  writes : array [HistoryIndex] of Write;
  memory : array [Word] of Value;

-- Program

function OpenGroup(w : Word; before : RequestCount) : RequestCount;
var open : RequestCount;
begin
  open := REQUESTS;
  for r : RequestId do
    if r < before & program[r].word = w then
      if program[r].kind = ADD_OPEN then open := r;
      elsif program[r].kind = ADD_CLOSE then open := REQUESTS;
      endif;
    endif;
  endfor;
  return open;
end;

function OpenGroups(before : RequestCount) : 0..WORDS;
var n : 0..WORDS;
begin
  n := 0;
  for w : Word do
    if OpenGroup(w, before) < REQUESTS then n := n + 1; endif;
  endfor;
  return n;
end;

-- Requests reach a slice in (age, lane) order, so a group's leaves lie
-- within one quad. Here a group closes at most two requests after it opens,
-- and words are named in order of first use.
function Legal(kind : Kind; w : Word) : boolean;
var open : RequestCount;
    left : RequestCount;
begin
  if chosen = 0 & w != 0 then return false; endif;
  open := OpenGroup(w, chosen);
  left := REQUESTS - chosen - 1;
  for v : Word do
    if v != w & OpenGroup(v, chosen) < REQUESTS & OpenGroup(v, chosen) + 2 = chosen then
      return false;
    endif;
  endfor;
  switch kind
    case ADD_CLOSE:
      return open < REQUESTS;
    case ADD_OPEN:
      return open = REQUESTS & OpenGroups(chosen) + 1 <= left;
    case ADD_LONE:
      return open = REQUESTS & OpenGroups(chosen) <= left;
    else
      if open < REQUESTS & open + 2 = chosen then return false; endif;
      return OpenGroups(chosen) <= left;
  endswitch;
end;

-- Values

function GroupToken(leader : RequestId; mate : RequestId) : Token;
begin
  return REQUESTS + REQUESTS * leader + mate;
end;

procedure Restart(var v : Value; t : Token);
begin
  undefine v;
  v.size := 1;
  v.item[1] := t;
end;

procedure Append(var v : Value; t : Token);
begin
  assert v.size < REQUESTS "history longer than the program";
  v.size := v.size + 1;
  v.item[v.size] := t;
end;

function SameValue(a : Value; b : Value) : boolean;
begin
  if a.size != b.size then return false; endif;
  for k : 1..REQUESTS do
    if k <= a.size then
      if a.item[k] != b.item[k] then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Sequential reference over the requests before "until". A group is added
-- at the place of its closing leaf.
function ReferenceValue(w : Word; until : RequestCount) : Value;
var v : Value;
begin
  undefine v;
  v.size := 0;
  for r : RequestId do
    if r < until & program[r].word = w then
      switch program[r].kind
        case STORE:
          Restart(v, r);
        case ADD_LONE:
          Append(v, GroupToken(r, r));
        case ADD_CLOSE:
          Append(v, GroupToken(OpenGroup(w, r), r));
        else
      endswitch;
    endif;
  endfor;
  return v;
end;

-- Record results go through a local, because rumur cannot pass a function's
-- record result straight on as an argument.
function Matches(v : Value; w : Word; until : RequestCount) : boolean;
var reference : Value;
begin
  reference := ReferenceValue(w, until);
  return SameValue(v, reference);
end;

-- Window

function IsWriter(kind : Kind) : boolean;
begin
  return kind != LOAD;
end;

-- A group takes its place in the order at its closing leaf, so the opening
-- entry of a group still waiting for that leaf counts as younger than
-- everything else.
function Place(e : WindowIndex) : 1..WINDOW+1;
begin
  if window[e].kind != ADD_OPEN | GROUP_AT_FIRST_LEAF then return e; endif;
  if !window[e].complete then return WINDOW + 1; endif;
  for k : WindowIndex do
    if k <= window_count & window[k].id = window[e].mate then return k; endif;
  endfor;
  error "complete group without its closing leaf";
end;

function SameGroup(e : WindowIndex; k : WindowIndex) : boolean;
begin
  return (window[e].kind = ADD_OPEN & window[k].kind = ADD_CLOSE & window[e].mate = window[k].id)
       | (window[k].kind = ADD_OPEN & window[e].kind = ADD_CLOSE & window[k].mate = window[e].id);
end;

function OlderInWindow(e : WindowIndex; writers_only : boolean) : boolean;
begin
  for k : WindowIndex do
    if k <= window_count & k != e then
      if window[k].word = window[e].word & (!writers_only | IsWriter(window[k].kind))
         & !SameGroup(e, k) & Place(k) < Place(e) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- An operation at pipe age a issued a + 1 edges before the coming one.
function WriterInPipe(w : Word; op : Op; below : 0..WRITE_AGE) : boolean;
begin
  for a : PipeAge do
    if a < below & pipe[a].busy then
      if pipe[a].word = w & pipe[a].op = op then return true; endif;
    endif;
  endfor;
  return false;
end;

function Eligible(e : WindowIndex) : boolean;
var w : Word;
begin
  if e > window_count then return false; endif;
  w := window[e].word;
  switch window[e].kind
    case LOAD:
      return !OlderInWindow(e, true)
             & !WriterInPipe(w, WRITE, LOAD_WAIT) & !WriterInPipe(w, GROUP, LOAD_WAIT);
    case STORE:
      return !OlderInWindow(e, false);
    case ADD_LONE, ADD_OPEN:
      return window[e].complete & !OlderInWindow(e, false)
             & !WriterInPipe(w, WRITE, STORE_TO_ADD_SPACING - 1)
             & !WriterInPipe(w, GROUP, ADD_TO_ADD_SPACING - 1);
    else
      return false;
  endswitch;
end;

function OldestEligible() : WindowCount;
begin
  for e : WindowIndex do
    if Eligible(e) then return e; endif;
  endfor;
  return 0;
end;

procedure RemoveEntry(e : WindowIndex);
begin
  for k : WindowIndex do
    if k >= e & k < window_count then
      window[k] := window[k + 1];
    endif;
  endfor;
  undefine window[window_count];
  window_count := window_count - 1;
end;

function PipeEmpty() : boolean;
begin
  for a : PipeAge do
    if pipe[a].busy then return false; endif;
  endfor;
  return true;
end;

function Drained() : boolean;
begin
  return chosen = REQUESTS & arrived = REQUESTS & window_count = 0 & PipeEmpty();
end;

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.busy := false;
end;

startstate
begin
  undefine program;
  chosen := 0;
  arrived := 0;
  window_count := 0;
  undefine window;
  for a : PipeAge do
    ClearStage(pipe[a]);
  endfor;
  for k : HistoryIndex do
    undefine writes[k];
    writes[k].busy := false;
  endfor;
  for w : Word do
    undefine memory[w];
    memory[w].size := 0;
  endfor;
end;

-- Program

ruleset kind : Kind; w : Word do
  rule "choose request"
    chosen < REQUESTS & Legal(kind, w)
  ==>
  begin
    program[chosen].kind := kind;
    program[chosen].word := w;
    chosen := chosen + 1;
  end;
end;

-- Coverage of issue spacing

function Busy(a : PipeAge; op : Op; w : Word) : boolean;
begin
  return pipe[a].busy & pipe[a].op = op & pipe[a].word = w;
end;

-- the group just issued and a same-word group k edges earlier, with another
-- word's operation between
function SpacedGroups(k : PipeAge) : boolean;
var w : Word;
begin
  w := pipe[0].word;
  if !(Busy(0, GROUP, w) & Busy(k, GROUP, w)) then return false; endif;
  for j : PipeAge do
    if j > 0 & j < k & pipe[j].busy then
      if pipe[j].word != w then return true; endif;
    endif;
  endfor;
  return false;
end;

function StoreBetweenGroups() : boolean;
var w : Word;
begin
  w := pipe[0].word;
  for j : PipeAge do
    for k : PipeAge do
      if j < k & Busy(j, WRITE, w) & Busy(k, GROUP, w) then return true; endif;
    endfor;
  endfor;
  return false;
end;

function GroupInFlight(w : Word) : boolean;
begin
  for a : PipeAge do
    if a > 0 & Busy(a, GROUP, w) then return true; endif;
  endfor;
  return false;
end;

-- One clock edge

-- Every decision uses the state before the edge, as the flops would.
ruleset arrive : boolean do
  rule "clock edge"
    chosen = REQUESTS & (!arrive | (arrived < REQUESTS & window_count < WINDOW))
  ==>
  var selected : WindowCount;
      issued : Stage;
      landing : Write;
      supplier : Write;
      distance : WriterDistance;
      operand : Value;
      w : Word;
      found : boolean;
  begin
    selected := OldestEligible();

    -- Stores issue in order, one per edge, behind nothing but older
    -- window entries of their word.
    if window_count > 0 then
      cover "load held by a write in flight" window[1].kind = LOAD & selected != 1;
      if window[1].kind = STORE then
        assert selected = 1 "oldest store held in the window";
      endif;
    endif;

    -- write landing at this edge
    undefine landing;
    landing.busy := false;
    if pipe[WRITE_AGE - 1].busy & pipe[WRITE_AGE - 1].op != READ then
      landing.busy := true;
      landing.op := pipe[WRITE_AGE - 1].op;
      landing.word := pipe[WRITE_AGE - 1].word;
      if pipe[WRITE_AGE - 1].op = WRITE then
        Restart(landing.value, pipe[WRITE_AGE - 1].id);
      else
        landing.value := pipe[WRITE_AGE - 1].value;
      endif;
    endif;

    -- accumulate stage one: write port, then write record, then memory
    if pipe[STAGE_ONE_AGE - 1].busy & pipe[STAGE_ONE_AGE - 1].op = GROUP then
      w := pipe[STAGE_ONE_AGE - 1].word;
      undefine supplier;
      supplier.busy := false;
      distance := 0;
      if landing.busy then
        if landing.word = w & (LIVE_WRITE_PORT | (RESULT_REGISTER_SOURCE & landing.op = GROUP)) then
          supplier := landing;
          distance := WRITE_AGE - STAGE_ONE_AGE;
        endif;
      endif;
      -- writes[k] landed k + 1 edges before the coming one. Only writes that
      -- landed at or after the group's read qualify.
      for k : HistoryIndex do
        if !supplier.busy & k <= STAGE_ONE_AGE - 2 & writes[k].busy then
          if writes[k].word = w then
            supplier := writes[k];
            distance := WRITE_AGE - STAGE_ONE_AGE + 1 + k;
          endif;
        endif;
      endfor;
      if supplier.busy then
        operand := supplier.value;
      else
        operand := pipe[STAGE_ONE_AGE - 1].value;
      endif;

      -- Covers of a source that the configuration lacks count as hit.
      cover "operand from the write port, written by a group"
        distance = WRITE_AGE - STAGE_ONE_AGE & supplier.op = GROUP;
      cover "operand from the live write port, written by a store"
        !LIVE_WRITE_PORT | (distance = WRITE_AGE - STAGE_ONE_AGE & supplier.op = WRITE);
      cover "operand from the record, writer 4 issues back" distance = 4;
      cover "operand from the record, writer 5 issues back" distance = 5;
      cover "operand from the record, writer 6 issues back" distance = 6;
      cover "operand from the record, writer 7 issues back" distance = 7;
      cover "operand from the record, write that landed at the group's read"
        distance = WRITE_AGE - 1;
      cover "operand from the record, written by a store"
        distance > WRITE_AGE - STAGE_ONE_AGE & supplier.op = WRITE;
      Append(operand, GroupToken(pipe[STAGE_ONE_AGE - 1].id, pipe[STAGE_ONE_AGE - 1].mate));
      pipe[STAGE_ONE_AGE - 1].value := operand;
    endif;

    -- bank read, before this edge's write
    if pipe[0].busy then
      w := pipe[0].word;
      if pipe[0].op = READ then
        assert Matches(memory[w], w, pipe[0].id) "load returned a value other than the reference";
      elsif pipe[0].op = GROUP then
        pipe[0].value := memory[w];
        cover "group reads a write that landed on the edge before"
          writes[0].busy & writes[0].word = w & writes[0].op = GROUP;
      endif;
    endif;

    -- bank write and write record
    if landing.busy then
      memory[landing.word] := landing.value;
    endif;
    for k := HISTORY_DEPTH - 1 to 1 by -1 do
      writes[k] := writes[k - 1];
    endfor;
    writes[0] := landing;

    -- issue
    cover "load passes an older window entry" selected > 1 & window[selected].kind = LOAD;
    cover "load issues on the edge its writer lands"
      LOAD_WAIT >= WRITE_AGE
      | (selected > 0 & window[selected].kind = LOAD & landing.busy & landing.word = window[selected].word);
    cover "group issues past an operation between its leaves"
      selected > 0 & window[selected].kind = ADD_OPEN & window[selected].mate > window[selected].id + 1;
    ClearStage(issued);
    if selected > 0 then
      issued.busy := true;
      issued.id := window[selected].id;
      issued.word := window[selected].word;
      switch window[selected].kind
        case LOAD:
          issued.op := READ;
        case STORE:
          issued.op := WRITE;
        else
          issued.op := GROUP;
          issued.mate := window[selected].mate;
      endswitch;
      if window[selected].kind = ADD_OPEN then
        for k := WINDOW to 1 by -1 do
          if k <= window_count & k > selected then
            if window[k].id = window[selected].mate then RemoveEntry(k); endif;
          endif;
        endfor;
      endif;
      RemoveEntry(selected);
    endif;
    for a := WRITE_AGE - 1 to 1 by -1 do
      pipe[a] := pipe[a - 1];
    endfor;
    pipe[0] := issued;

    if selected > 0 then
      w := pipe[0].word;
      if pipe[0].op = GROUP then
        cover "same-word groups 3 edges apart, other word between" SpacedGroups(3);
        cover "same-word groups 4 edges apart, other word between" SpacedGroups(4);
        cover "same-word groups 5 edges apart, other word between" SpacedGroups(5);
        cover "same-word groups 6 edges apart, other word between" SpacedGroups(6);
        cover "same-word groups 7 edges apart, other word between" SpacedGroups(7);
        cover "group at the least spacing after a same-word store"
          Busy(STORE_TO_ADD_SPACING, WRITE, w);
        cover "add, store, add to one word in flight" StoreBetweenGroups();
        cover "group right behind a store" pipe[1].busy & pipe[1].op = WRITE;
      elsif pipe[0].op = WRITE then
        cover "same-word stores on consecutive edges" Busy(1, WRITE, w);
        cover "three same-word stores on consecutive edges" Busy(1, WRITE, w) & Busy(2, WRITE, w);
        cover "store right behind a group" pipe[1].busy & pipe[1].op = GROUP;
        cover "store issued while a same-word group is in flight" GroupInFlight(w);
      endif;
    endif;

    -- arrival into the slice input register
    if arrive then
      window_count := window_count + 1;
      window[window_count].id := arrived;
      window[window_count].kind := program[arrived].kind;
      window[window_count].word := program[arrived].word;
      switch program[arrived].kind
        case ADD_LONE:
          window[window_count].complete := true;
          window[window_count].mate := arrived;
        case ADD_OPEN:
          window[window_count].complete := false;
        case ADD_CLOSE:
          found := false;
          for k : WindowIndex do
            if k < window_count then
              if window[k].kind = ADD_OPEN & window[k].word = program[arrived].word
                 & !window[k].complete then
                window[k].complete := true;
                window[k].mate := arrived;
                found := true;
              endif;
            endif;
          endfor;
          assert found "last leaf arrived without its group";
        else
      endswitch;
      arrived := arrived + 1;
    endif;
  end;
end;

-- Checks

invariant "memory matches the reference when drained"
  Drained() -> forall w : Word do Matches(memory[w], w, REQUESTS) endforall;

-- With the pipeline empty nothing but the window can hold an operation back,
-- so something must issue or the next request must still fit.
invariant "window can always move on"
  (PipeEmpty() & window_count > 0)
  -> (OldestEligible() > 0 | (arrived < REQUESTS & window_count < WINDOW));
