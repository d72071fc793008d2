-- ATU request ordering between the top and the slices

const
  -- TWO_SLICES puts word 0 on slice 0 and word 1 on slice 1, otherwise
  -- slice 0 holds both words and slice 1 stays idle.
  TWO_SLICES : false;

  -- The credit ECO holds the first add of an instruction to a bank until the
  -- window can take a whole quad, which has three lanes in this program.
  CREDIT_ECO : false;
  ECO_CREDITS : 3;

  SLICES : 2;
  ADDRESSES : 2;
  REQUESTS : 5;
  LANE_SLOTS : 3;
  WINDOW : 3;
  COLLECTOR_SLOTS : 2;

type
  SliceId : 0..SLICES-1;
  Address : 0..ADDRESSES-1;
  RequestId : 0..REQUESTS-1;
  RequestCount : 0..REQUESTS;
  InstructionId : 0..1;
  LaneSlot : 0..LANE_SLOTS-1;
  LaneNumber : 0..31;
  Leaf : 0..3;
  LeafMask : 0..15;
  Op : enum { LOAD, STORE, ADD };
  WindowIndex : 1..WINDOW;
  WindowCount : 0..WINDOW;
  CollectorIndex : 0..COLLECTOR_SLOTS-1;
  CollectorCount : 0..COLLECTOR_SLOTS;

  -- A value is the history of the word since its last store: the store's
  -- token, then one token per quad group added. No token appears twice, so a
  -- wrong order or grouping always gives a different history.
  Token : 0..17*REQUESTS;
  Value : record
    size : RequestCount;
    item : array [1..REQUESTS] of Token;
  end;

  Request : record
    op : Op;
    address : Address;
  end;

  Message : record
    id : RequestId;
    leaves : LeafMask;
    last : boolean;
    tag : CollectorIndex;
  end;

  Entry : record
    id : RequestId;
    leaves : LeafMask;
    leader : RequestId;
    complete : boolean;
    closes : boolean;
    tag : CollectorIndex;
  end;

  Beat : record
    busy : boolean;
    first : RequestId;
    final : RequestId;
    pending : array [LaneSlot] of boolean;
    matches : array [LaneSlot] of boolean;
  end;

var
  program : array [RequestId] of Request;
  chosen : RequestCount;

  -- top
  accepted : RequestCount;
  queued : array [RequestId] of boolean;
  first_add : array [RequestId] of boolean;
  collector_tag : array [RequestId] of CollectorIndex;
  eco_seen : array [SliceId] of boolean;
  eco_instruction : InstructionId;
  credits : array [SliceId] of WindowCount;

  -- request crossbar and credit wires
  request_count : array [SliceId] of WindowCount;
  request_queue : array [SliceId] of array [WindowIndex] of Message;
  credit_wire : array [SliceId] of WindowCount;

  -- slices
  window_count : array [SliceId] of WindowCount;
  window : array [SliceId] of array [WindowIndex] of Entry;
  last_received : array [SliceId] of RequestId;
  memory : array [Address] of Value;

  -- return collector
  collector : array [CollectorIndex] of Beat;
  collector_head : CollectorIndex;
  collector_used : CollectorCount;

-- Program layout

-- Instruction 0 uses lanes 0, 1 and 2 (one quad) and instruction 1 uses
-- lanes 1 and 4 (two quads, so it may come as one beat or two).
function InstructionOf(r : RequestId) : InstructionId;
begin
  if r < 3 then return 0; else return 1; endif;
end;

function FirstOf(r : RequestId) : RequestId;
begin
  if r < 3 then return 0; else return 3; endif;
end;

function LastOf(r : RequestId) : RequestId;
begin
  if r < 3 then return 2; else return 4; endif;
end;

function LaneOf(r : RequestId) : LaneNumber;
begin
  if r < 3 then return r;
  elsif r = 3 then return 1;
  else return 4;
  endif;
end;

function SlotOf(r : RequestId) : LaneSlot;
begin
  return r - FirstOf(r);
end;

function QuadOf(r : RequestId) : 0..7;
begin
  return LaneOf(r) / 4;
end;

function LeafOf(r : RequestId) : Leaf;
begin
  return LaneOf(r) % 4;
end;

function BankOf(a : Address) : SliceId;
begin
  if TWO_SLICES then return a; else return 0; endif;
end;

function Bit(n : Leaf) : LeafMask;
begin
  if n = 0 then return 1;
  elsif n = 1 then return 2;
  elsif n = 2 then return 4;
  else return 8;
  endif;
end;

function Has(mask : LeafMask; n : Leaf) : boolean;
begin
  return ((mask / Bit(n)) % 2) = 1;
end;

-- Quad tagger

function SameQuadAdd(q : RequestId; r : RequestId) : boolean;
begin
  return InstructionOf(q) = InstructionOf(r) & QuadOf(q) = QuadOf(r)
         & program[q].op = ADD & program[q].address = program[r].address;
end;

function LeavesOf(r : RequestId) : LeafMask;
var mask : LeafMask;
begin
  mask := 0;
  for q : RequestId do
    if SameQuadAdd(q, r) then mask := mask + Bit(LeafOf(q)); endif;
  endfor;
  return mask;
end;

function IsLastLeaf(r : RequestId) : boolean;
begin
  for q : RequestId do
    if q > r & SameQuadAdd(q, r) then return false; endif;
  endfor;
  return true;
end;

function LeaderOf(r : RequestId) : RequestId;
begin
  for q : RequestId do
    if SameQuadAdd(q, r) then return q; endif;
  endfor;
  return r;
end;

-- Values

function StoreToken(r : RequestId) : Token;
begin
  return r;
end;

function GroupToken(leader : RequestId; leaves : LeafMask) : Token;
begin
  return REQUESTS + 16 * leader + leaves;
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

-- The reference runs the requests before "until" in (age, lane) order. A
-- quad group is added at the place of its highest leaf.
function ReferenceValue(address : Address; until : RequestCount) : Value;
var v : Value;
begin
  undefine v;
  v.size := 0;
  for r : RequestId do
    if r < until & program[r].address = address then
      if program[r].op = STORE then
        Restart(v, StoreToken(r));
      elsif program[r].op = ADD & IsLastLeaf(r) then
        Append(v, GroupToken(LeaderOf(r), LeavesOf(r)));
      endif;
    endif;
  endfor;
  return v;
end;

-- Record results go through a local, because rumur cannot pass a function's
-- record result straight on as an argument.
function MemoryMatches(a : Address) : boolean;
var v : Value;
begin
  v := ReferenceValue(a, REQUESTS);
  return SameValue(memory[a], v);
end;

-- Occupancy

function SlotHeld(j : LaneSlot) : RequestCount;
var n : RequestCount;
begin
  n := 0;
  for r : RequestId do
    if queued[r] & SlotOf(r) = j then n := n + 1; endif;
  endfor;
  return n;
end;

function OldestQueued(s : SliceId) : RequestCount;
begin
  for r : RequestId do
    if queued[r] & BankOf(program[r].address) = s then return r; endif;
  endfor;
  return REQUESTS;
end;

function Drained() : boolean;
begin
  if chosen < REQUESTS | accepted < REQUESTS | collector_used > 0 then return false; endif;
  for r : RequestId do
    if queued[r] then return false; endif;
  endfor;
  for s : SliceId do
    if request_count[s] > 0 | window_count[s] > 0 | credit_wire[s] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Window issue rules

function EntryAddress(s : SliceId; e : WindowIndex) : Address;
begin
  return program[window[s][e].id].address;
end;

function EntryOp(s : SliceId; e : WindowIndex) : Op;
begin
  return program[window[s][e].id].op;
end;

-- A group takes its place in the order at its highest leaf, so the entries of
-- a group still waiting for that leaf count as younger than everything else.
function Place(s : SliceId; e : WindowIndex) : 1..WINDOW+1;
begin
  if EntryOp(s, e) != ADD then return e; endif;
  if !window[s][e].complete then return WINDOW + 1; endif;
  for k : WindowIndex do
    if k <= window_count[s] then
      if EntryOp(s, k) = ADD & window[s][k].leader = window[s][e].leader & window[s][k].closes then
        return k;
      endif;
    endif;
  endfor;
  error "complete group without its closing leaf";
end;

function OlderSameWord(s : SliceId; e : WindowIndex; writers_only : boolean) : boolean;
begin
  for k : WindowIndex do
    if k <= window_count[s] & k != e then
      if EntryAddress(s, k) = EntryAddress(s, e) & (!writers_only | EntryOp(s, k) != LOAD)
         & !(EntryOp(s, k) = ADD & EntryOp(s, e) = ADD & window[s][k].leader = window[s][e].leader)
         & Place(s, k) < Place(s, e) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Eligible(s : SliceId; e : WindowIndex) : boolean;
begin
  if e > window_count[s] then return false; endif;
  switch EntryOp(s, e)
    case LOAD:
      return !OlderSameWord(s, e, true);
    case STORE:
      return !OlderSameWord(s, e, false);
    case ADD:
      return window[s][e].complete & window[s][e].leader = window[s][e].id
             & !OlderSameWord(s, e, false);
  endswitch;
end;

function OldestEligible(s : SliceId) : WindowCount;
begin
  for e : WindowIndex do
    if Eligible(s, e) then return e; endif;
  endfor;
  return 0;
end;

procedure RemoveEntry(s : SliceId; e : WindowIndex);
begin
  for k : WindowIndex do
    if k >= e & k < window_count[s] then
      window[s][k] := window[s][k + 1];
    endif;
  endfor;
  undefine window[s][window_count[s]];
  window_count[s] := window_count[s] - 1;
end;

-- The return crossbar has one latency for every slice, so loads reach the
-- collector in the order they issue. The model hands them over at issue.
procedure Collect(tag : CollectorIndex; slot : LaneSlot; data : Value);
var owner : RequestId;
    v : Value;
begin
  assert collector[tag].busy "load return for a free collector slot";
  assert collector[tag].pending[slot] "load return for a lane that is not waiting";
  owner := FirstOf(collector[tag].first) + slot;
  collector[tag].pending[slot] := false;
  v := ReferenceValue(program[owner].address, owner);
  collector[tag].matches[slot] := SameValue(data, v);
end;

startstate
begin
  undefine program;
  chosen := 0;

  accepted := 0;
  for r : RequestId do
    queued[r] := false;
  endfor;
  undefine first_add;
  undefine collector_tag;
  undefine eco_instruction;
  for s : SliceId do
    eco_seen[s] := false;
    credits[s] := WINDOW;
    request_count[s] := 0;
    credit_wire[s] := 0;
    window_count[s] := 0;
  endfor;
  undefine request_queue;
  undefine window;
  undefine last_received;
  for a : Address do
    undefine memory[a];
    memory[a].size := 0;
  endfor;

  undefine collector;
  for c : CollectorIndex do
    collector[c].busy := false;
  endfor;
  collector_head := 0;
  collector_used := 0;
end;

-- Program

-- Every program is chosen before any request moves, so each one is checked
-- against every timing. The two words are alike, so the first request goes to
-- word 0.
ruleset op : Op; a : Address do
  rule "choose request"
    chosen < REQUESTS & (chosen > 0 | a = 0)
  ==>
  begin
    program[chosen].op := op;
    program[chosen].address := a;
    chosen := chosen + 1;
  end;
end;

-- Request port and quad tagger

-- A beat ends at the end of its instruction or between two quads. Every
-- req_ready is low while a lane slot holds two entries or the collector is
-- full.
ruleset size : 1..LANE_SLOTS do
  rule "accept beat"
    chosen = REQUESTS & accepted < REQUESTS
    & accepted + size - 1 <= LastOf(accepted)
    & (accepted + size - 1 = LastOf(accepted) | QuadOf(accepted + size - 1) != QuadOf(accepted + size))
    & collector_used < COLLECTOR_SLOTS
    & forall j : LaneSlot do SlotHeld(j) <= 1 endforall
  ==>
  var tag : CollectorIndex;
      loads : boolean;
      bank : SliceId;
  begin
    tag := (collector_head + collector_used) % COLLECTOR_SLOTS;
    loads := false;

    -- ECO flags restart with each new instruction
    if isundefined(eco_instruction) | InstructionOf(accepted) != eco_instruction then
      for s : SliceId do
        eco_seen[s] := false;
      endfor;
      eco_instruction := InstructionOf(accepted);
    endif;

    for r : RequestId do
      if r >= accepted & r < accepted + size then
        queued[r] := true;
        bank := BankOf(program[r].address);
        if program[r].op = ADD then
          first_add[r] := !eco_seen[bank];
          eco_seen[bank] := true;
        endif;
        if program[r].op = LOAD then
          if !loads then
            collector[tag].busy := true;
            collector[tag].first := r;
            collector[tag].final := accepted + size - 1;
            for j : LaneSlot do
              collector[tag].pending[j] := false;
            endfor;
            loads := true;
          endif;
          collector[tag].pending[SlotOf(r)] := true;
          collector_tag[r] := tag;
        endif;
      endif;
    endfor;

    if loads then
      collector_used := collector_used + 1;
    endif;
    accepted := accepted + size;
  end;
end;

-- Arbiter

ruleset s : SliceId do
  rule "send request"
    OldestQueued(s) < REQUESTS
    & credits[s] >= 1
    & (!CREDIT_ECO | program[OldestQueued(s)].op != ADD
       | !first_add[OldestQueued(s)] | credits[s] >= ECO_CREDITS)
  ==>
  var r : RequestId;
      n : WindowIndex;
  begin
    r := OldestQueued(s);
    assert request_count[s] < WINDOW "request crossbar holds more than the window";
    request_count[s] := request_count[s] + 1;
    n := request_count[s];
    request_queue[s][n].id := r;
    if program[r].op = ADD then
      request_queue[s][n].leaves := LeavesOf(r);
      request_queue[s][n].last := IsLastLeaf(r);
      undefine first_add[r];
    endif;
    if program[r].op = LOAD then
      request_queue[s][n].tag := collector_tag[r];
      undefine collector_tag[r];
    endif;
    credits[s] := credits[s] - 1;
    queued[r] := false;
  end;
end;

-- Credit return

ruleset s : SliceId do
  rule "take credits"
    credit_wire[s] > 0
  ==>
  begin
    assert credits[s] + credit_wire[s] <= WINDOW "credit return beyond the window depth";
    credits[s] := credits[s] + credit_wire[s];
    credit_wire[s] := 0;
  end;
end;

-- Slice input and group forming

ruleset s : SliceId do
  rule "slice takes request"
    request_count[s] > 0
  ==>
  var m : Message;
      e : WindowIndex;
      open : boolean;
      gathered : LeafMask;
  begin
    m := request_queue[s][1];
    for k : WindowIndex do
      if k < request_count[s] then
        request_queue[s][k] := request_queue[s][k + 1];
      endif;
    endfor;
    undefine request_queue[s][request_count[s]];
    request_count[s] := request_count[s] - 1;

    assert window_count[s] < WINDOW "request arrived at a full window";
    assert BankOf(program[m.id].address) = s "request at the wrong slice";
    if !isundefined(last_received[s]) then
      assert m.id > last_received[s] "slice received requests out of (age, lane) order";
    endif;
    last_received[s] := m.id;

    window_count[s] := window_count[s] + 1;
    e := window_count[s];
    window[s][e].id := m.id;

    if program[m.id].op = LOAD then
      window[s][e].tag := m.tag;
    endif;

    if program[m.id].op = ADD then
      window[s][e].leaves := m.leaves;
      assert Has(m.leaves, LeafOf(m.id)) "own leaf not marked";

      -- join the open group of this word
      open := false;
      gathered := Bit(LeafOf(m.id));
      for k : WindowIndex do
        if k < e then
          if EntryOp(s, k) = ADD & !window[s][k].complete
             & EntryAddress(s, k) = program[m.id].address then
            assert window[s][k].leaves = m.leaves "leaf marks differ within a group";
            assert !Has(gathered, LeafOf(window[s][k].id)) "leaf arrived twice";
            gathered := gathered + Bit(LeafOf(window[s][k].id));
            window[s][e].leader := window[s][k].leader;
            open := true;
          endif;
        endif;
      endfor;
      if !open then
        window[s][e].leader := m.id;
      endif;

      window[s][e].complete := m.last;
      window[s][e].closes := m.last;
      if m.last then
        assert gathered = m.leaves "group closed with a leaf missing";
        for k : WindowIndex do
          if k < e then
            if EntryOp(s, k) = ADD & window[s][k].leader = window[s][e].leader then
              window[s][k].complete := true;
            endif;
          endif;
        endfor;
      endif;
    endif;
  end;
end;

-- Slice issue

-- The oldest eligible operation issues and completes in one step. Timing
-- inside the slice is left to the pipeline model.
ruleset s : SliceId do
  rule "slice issues"
    OldestEligible(s) > 0
  ==>
  var e : WindowIndex;
      r : RequestId;
      address : Address;
      freed : WindowCount;
      gathered : LeafMask;
  begin
    e := OldestEligible(s);
    r := window[s][e].id;
    address := program[r].address;
    freed := 1;
    switch program[r].op
      case LOAD:
        Collect(window[s][e].tag, SlotOf(r), memory[address]);
        RemoveEntry(s, e);
      case STORE:
        Restart(memory[address], StoreToken(r));
        RemoveEntry(s, e);
      case ADD:
        gathered := 0;
        freed := 0;
        for k := WINDOW to 1 by -1 do
          if k <= window_count[s] then
            if EntryOp(s, k) = ADD & window[s][k].leader = r then
              gathered := gathered + Bit(LeafOf(window[s][k].id));
              RemoveEntry(s, k);
              freed := freed + 1;
            endif;
          endif;
        endfor;
        Append(memory[address], GroupToken(r, gathered));
    endswitch;

    assert credit_wire[s] + freed <= WINDOW "credit wire holds more than the window";
    credit_wire[s] := credit_wire[s] + freed;
  end;
end;

-- Return collector

rule "release beat"
  collector_used > 0
  & forall j : LaneSlot do !collector[collector_head].pending[j] endforall
==>
var first : RequestId;
begin
  first := collector[collector_head].first;
  for c : CollectorIndex do
    if collector[c].busy then
      assert collector[c].first >= first "a younger beat reached the collector head";
    endif;
  endfor;
  for r : RequestId do
    if r >= first & r <= collector[collector_head].final & program[r].op = LOAD then
      assert collector[collector_head].matches[SlotOf(r)]
        "load returned a value other than the reference";
    endif;
  endfor;
  undefine collector[collector_head];
  collector[collector_head].busy := false;
  collector_head := (collector_head + 1) % COLLECTOR_SLOTS;
  collector_used := collector_used - 1;
end;

-- Every rule above moves some request forward, so the only way to keep a
-- request from retiring is a state with no enabled rule. The checker reports
-- such a state as a deadlock, and this rule exempts the drained state.
rule "drained"
  Drained()
==>
begin
end;

-- Checks

invariant "credits match free window entries"
  forall s : SliceId do
    credits[s] + credit_wire[s] + request_count[s] + window_count[s] = WINDOW
  endforall;

invariant "memory matches the reference when drained"
  Drained() -> forall a : Address do MemoryMatches(a) endforall;

-- Coverage

cover "window full with a request waiting for a credit"
  exists s : SliceId do
    window_count[s] = WINDOW & OldestQueued(s) < REQUESTS & credits[s] = 0
  endexists;

cover "instruction split into two beats"
  accepted = 4 & queued[3];

cover "collector full with a beat waiting"
  collector_used = COLLECTOR_SLOTS & chosen = REQUESTS & accepted < REQUESTS;

-- Within one slice the model issues loads in beat order, because an older
-- load waits only on a group that completes before the next beat arrives.
cover "younger beat's load back before the head beat's"
  !TWO_SLICES
  | collector_used = 2
  & exists j : LaneSlot do collector[collector_head].pending[j] endexists
  & exists j : LaneSlot do
      !isundefined(collector[(collector_head + 1) % COLLECTOR_SLOTS].matches[j])
    endexists;

cover "group open with another operation to its word behind it"
  exists s : SliceId do
    exists e : WindowIndex do
      e >= 2 & e <= window_count[s]
      & EntryOp(s, 1) = ADD & !window[s][1].complete
      & EntryAddress(s, e) = EntryAddress(s, 1) & EntryOp(s, e) != ADD
    endexists
  endexists;

cover "operation passes an older one to another word"
  TWO_SLICES | OldestEligible(0) >= 2;

cover "first add held by the credit ECO"
  !CREDIT_ECO
  | exists s : SliceId do
      OldestQueued(s) < REQUESTS & credits[s] >= 1 & credits[s] < ECO_CREDITS
      & program[OldestQueued(s)].op = ADD & first_add[OldestQueued(s)]
    endexists;
