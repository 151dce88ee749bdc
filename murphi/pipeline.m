-- fault selects one removed rule: 0 none, 1 no write forwarding,
-- 2 whole-window write-back and no window forwarding, 3 whole-window
-- write-back with forwarding, 4 no window forwarding with bit-mask writes,
-- 5 no entry forwarding, 6 window forwarding without the address compare,
-- 7 a timeout or free leaves its ready-set member, 8 only a member that
-- joins moves the floor, 9 the set being sent is marked incomplete, 10 a
-- later path failure joins the running scope, 11 a scope that grows drops
-- the set being sent, 12 the decision takes an owed entry as timed out
const
  FAULT: 0;

  TID_COUNT: 3;
  WINDOW_BITS: 2;
  DESTINATIONS: 2;
  ALLOCATIONS: 4;
  STRAYS: 1;
  STAGES: 3;

  -- the ready set is shorter than the live entries, and sequence numbers
  -- wrap after two allocations, so that a reused TID meets its old number
  READY: 2;
  SEQUENCES: 2;
  TIMEOUTS: 1;

type
  Tid: 0..TID_COUNT-1;
  Bit: 0..WINDOW_BITS-1;
  Destination: 0..DESTINATIONS-1;
  Plane: enum {A, B};
  Stage: 1..STAGES;
  Generation: 0..1;
  Sequence: 0..SEQUENCES-1;
  Slot: 0..READY-1;
  EntryState: enum {FREE, ISSUED, ANSWERED};
  OpKind: enum {DECIDE, ALLOCATE};

  -- an expired entry that is still issued owes its error response; a
  -- replayed entry has the surviving plane as its plane set
  Entry: record
    state: EntryState;
    expired: boolean;
    replayed: boolean;
    destination: Destination;
    back: 0..2;
    sequence: Sequence;
  end;

  -- a member holds what the take checks, and the checker's generation of
  -- the allocation it was taken from
  Member: record
    valid: boolean;
    tid: Tid;
    destination: Destination;
    sequence: Sequence;
    generation: Generation;
  end;

  Window: array [Bit] of boolean;

  -- stage 1 is the macro cycle, stage 2 the decision on the registered read
  -- data and stage 3 the write; the read itself is taken as the op enters
  Op: record
    valid: boolean;
    kind: OpKind;
    tid: Tid;
    destination: Destination;
    generation: Generation;
    entry_copy: Entry;
    window_copy: Window;
    write_entry: boolean;
    write_window: boolean;
    new_entry: Entry;
    new_window: Window;
    window_mask: Window;
  end;

var
  entry: array [Tid] of Entry;
  window: array [Destination] of Window;
  free_map: array [Tid] of boolean;
  stage: array [Stage] of Op;

  -- checker and environment
  generation: array [Tid] of Generation;
  accepted: array [Tid] of boolean;
  response_due: array [Tid] of array [Plane] of boolean;
  allocated_to: array [Tid] of Destination;
  allocations_left: 0..ALLOCATIONS;
  strays_left: 0..STRAYS;

  -- set of the one plane that fails: its ready set, filled as allocations
  -- are written, and the set being sent once the plane has failed
  ready: array [Slot] of Member;
  complete: boolean;
  next_sequence: Sequence;
  timeouts_left: 0..TIMEOUTS;

  -- scope of the replay
  failed: boolean;
  replaying: boolean;
  covered: array [Destination] of boolean;
  path_failed: array [Destination] of boolean;

  -- issue order of the issued entries, which the design takes from the
  -- difference of their sequence numbers
  older: array [Tid] of array [Tid] of boolean;

  -- the TID that the flag port named, compared with the members a cycle later
  flag_valid: boolean;
  flag_tid: Tid;

  -- the design reads the floor of the head rule from the top place of a full
  -- set, which holds the newest member that joined; the model keeps that
  -- member's allocation as the floor even after it has ended, and marks the
  -- issued entries older than it
  before_floor: array [Tid] of boolean;


function bit_of(t: Tid): Bit;
begin
  return t % WINDOW_BITS;
end;

procedure clear_member(var m: Member);
begin
  m.valid := false;
  undefine m.tid;
  undefine m.destination;
  undefine m.sequence;
  undefine m.generation;
end;

-- answers, timeouts and frees name their TID on the flag port, one a cycle
procedure name_on_flag_port(t: Tid);
begin
  if flag_valid then
    error "two ending events in one cycle";
  endif;
  flag_valid := true;
  flag_tid := t;
end;

-- one cycle of the set: the places above a hole move down by one, and the
-- TID named in the last cycle leaves
procedure ready_cycle();
var hole: boolean;
begin
  hole := false;
  for i: Slot do
    hole := hole | !ready[i].valid;
    if hole then
      if i < READY - 1 then
        ready[i] := ready[i + 1];
      else
        clear_member(ready[i]);
      endif;
    endif;
  endfor;
  for i: Slot do
    if flag_valid & ready[i].valid & ready[i].tid = flag_tid then
      clear_member(ready[i]);
    endif;
  endfor;
  flag_valid := false;
  undefine flag_tid;
end;

procedure move_floor(t: Tid);
begin
  for e: Tid do
    before_floor[e] := e != t & entry[e].state = ISSUED & !entry[e].expired;
  endfor;
end;

procedure enter_order(t: Tid);
begin
  for e: Tid do
    older[e][t] := e != t & entry[e].state = ISSUED & !entry[e].expired;
    older[t][e] := false;
  endfor;
end;

procedure leave_order(t: Tid);
begin
  for e: Tid do
    older[e][t] := false;
    older[t][e] := false;
  endfor;
end;

function candidate(t: Tid): boolean;
begin
  return entry[t].state = ISSUED & !entry[t].expired & !entry[t].replayed;
end;

-- a packet joins at the top place, which is free whenever a hole closes in
-- that cycle; with the top place taken it stays out and the set is incomplete
procedure join(t: Tid);
begin
  if complete & !ready[READY - 1].valid then
    ready[READY - 1].valid := true;
    ready[READY - 1].tid := t;
    ready[READY - 1].destination := entry[t].destination;
    ready[READY - 1].sequence := entry[t].sequence;
    ready[READY - 1].generation := generation[t];
    move_floor(t);
  else
    complete := false;
    if FAULT = 8 then move_floor(t); endif;
  endif;
end;

function settled(): boolean;
begin
  return !flag_valid
    & !exists i: Slot do i < READY - 1 & !ready[i].valid & ready[i + 1].valid endexists;
end;

-- a free TID's destination is read again only by a stray, and its generation
-- only by its next allocation, so each is cleared once that cannot come
procedure release(t: Tid);
begin
  free_map[t] := true;
  accepted[t] := false;
  if failed | strays_left = 0 then
    undefine allocated_to[t];
  endif;
  if failed then
    generation[t] := 0;
  endif;
end;

procedure clear_op(var o: Op);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.tid;
  undefine o.destination;
  undefine o.generation;
  undefine o.entry_copy;
  undefine o.window_copy;
  undefine o.write_entry;
  undefine o.write_window;
  undefine o.new_entry;
  undefine o.new_window;
  undefine o.window_mask;
end;

function writes(o: Op): boolean;
begin
  return o.valid & (o.write_entry | o.write_window);
end;

-- write forwarding
procedure forward(var o: Op; w: Op);
begin
  if FAULT != 1 & FAULT != 5 & o.valid & w.write_entry & o.tid = w.tid then
    o.entry_copy := w.new_entry;
  endif;
  if FAULT != 1 & FAULT != 2 & FAULT != 4 & o.valid & w.write_window
     & (FAULT = 6 | o.destination = w.destination) then
    for b: Bit do
      if w.window_mask[b] then
        o.window_copy[b] := w.new_window[b];
      endif;
    endfor;
  endif;
end;

-- one-cycle decision
procedure decide(var o: Op);
var b: Bit;
begin
  b := bit_of(o.tid);
  o.write_entry := false;
  o.write_window := false;
  o.new_entry := o.entry_copy;
  o.new_window := o.window_copy;
  for i: Bit do o.window_mask[i] := (FAULT = 2 | FAULT = 3 | i = b); endfor;

  if o.kind = ALLOCATE then
    if !o.window_copy[b] then
      o.new_entry.state := ISSUED;
      o.new_entry.expired := false;
      o.new_entry.replayed := false;
      o.new_entry.destination := o.destination;
      o.new_entry.back := 0;
      o.new_entry.sequence := next_sequence;
      o.new_window[b] := true;
      o.write_entry := true;
      o.write_window := true;
    endif;

  elsif o.window_copy[b] & o.entry_copy.state = ISSUED
        & (FAULT = 12 | !o.entry_copy.expired)
        & o.entry_copy.destination = o.destination then
    if o.generation != generation[o.tid] | o.destination != allocated_to[o.tid] then
      error "accepted the response to another request";
    endif;
    if accepted[o.tid] then
      error "accepted a second copy";
    endif;
    accepted[o.tid] := true;
    o.new_entry.state := ANSWERED;
    o.new_entry.back := 1;
    o.write_entry := true;

  elsif o.window_copy[b] & o.entry_copy.state != FREE
        & o.entry_copy.destination = o.destination then
    o.new_entry.back := o.entry_copy.back + 1;
    o.write_entry := true;
    if o.new_entry.back = 2 & o.entry_copy.state = ANSWERED then
      o.new_entry.state := FREE;
      o.new_entry.expired := false;
      o.new_entry.replayed := false;
      undefine o.new_entry.destination;
      undefine o.new_entry.sequence;
      o.new_entry.back := 0;
      o.new_window[b] := false;
      o.write_window := true;
    endif;
  endif;
end;

-- write stage
procedure retire(o: Op);
begin
  if o.valid then
    if o.write_entry then
      entry[o.tid] := o.new_entry;
    endif;
    if o.write_window then
      for b: Bit do
        if o.window_mask[b] then window[o.destination][b] := o.new_window[b]; endif;
      endfor;
    endif;
    if o.kind = ALLOCATE then
      if o.write_entry then
        generation[o.tid] := 1 - generation[o.tid];
        accepted[o.tid] := false;
        response_due[o.tid][A] := true;
        response_due[o.tid][B] := true;
        next_sequence := (next_sequence + 1) % SEQUENCES;
        enter_order(o.tid);
        join(o.tid);
      else
        release(o.tid);
      endif;
    elsif o.write_window & !o.new_window[bit_of(o.tid)] then
      release(o.tid);
      if FAULT != 7 then
        name_on_flag_port(o.tid);
      endif;
    elsif o.write_entry & o.new_entry.state = ANSWERED & o.entry_copy.state = ISSUED then
      before_floor[o.tid] := false;
      leave_order(o.tid);
      name_on_flag_port(o.tid);
    endif;
  endif;
end;

procedure clock(var incoming: Op);
var w: Op;
begin
  ready_cycle();
  w := stage[3];
  retire(w);

  if w.valid then
    forward(stage[2], w);
    forward(stage[1], w);
  endif;

  if stage[2].valid then
    decide(stage[2]);
  endif;

  stage[3] := stage[2];
  stage[2] := stage[1];

  -- a read cannot share the cycle with a write, so the new op is taken only
  -- when the retiring op wrote nothing
  if incoming.valid then
    incoming.entry_copy := entry[incoming.tid];
    incoming.window_copy := window[incoming.destination];
  endif;
  stage[1] := incoming;
end;

function busy(): boolean;
begin
  return exists s: Stage do stage[s].valid endexists;
end;

startstate
begin
  for t: Tid do
    entry[t].state := FREE;
    entry[t].expired := false;
    entry[t].replayed := false;
    undefine entry[t].destination;
    undefine allocated_to[t];
    entry[t].back := 0;
    free_map[t] := true;
    generation[t] := 0;
    accepted[t] := false;
    before_floor[t] := false;
    for e: Tid do older[t][e] := false; endfor;
    for p: Plane do response_due[t][p] := false; endfor;
  endfor;
  for d: Destination do for b: Bit do window[d][b] := false; endfor; endfor;
  for s: Stage do clear_op(stage[s]); endfor;
  allocations_left := ALLOCATIONS;
  strays_left := STRAYS;
  for i: Slot do clear_member(ready[i]); endfor;
  complete := true;
  next_sequence := 0;
  for t: Tid do undefine entry[t].sequence; endfor;
  failed := false;
  replaying := false;
  for d: Destination do
    covered[d] := false;
    path_failed[d] := false;
  endfor;
  timeouts_left := TIMEOUTS;
  flag_valid := false;
  undefine flag_tid;
endstartstate;

-- one cycle with an idle slot

rule "cycle with no new op"
  busy() | !settled()
==>
var o: Op;
begin
  clear_op(o);
  clock(o);
endrule;

-- one cycle that starts an allocation

ruleset t: Tid; d: Destination do
  rule "cycle starting allocation"
    !writes(stage[3]) & allocations_left > 0 & free_map[t] & !failed
  ==>
  var o: Op;
  begin
    allocations_left := allocations_left - 1;
    free_map[t] := false;
    clear_op(o);
    o.valid := true;
    o.kind := ALLOCATE;
    o.tid := t;
    o.destination := d;
    allocated_to[t] := d;
    o.generation := 0;
    clock(o);
  endrule;
endruleset;

-- one cycle that starts a duplicate decision

ruleset t: Tid; p: Plane do
  rule "cycle starting decision"
    !writes(stage[3]) & response_due[t][p]
  ==>
  var o: Op;
  begin
    response_due[t][p] := false;
    clear_op(o);
    o.valid := true;
    o.kind := DECIDE;
    o.tid := t;
    o.destination := allocated_to[t];
    o.generation := generation[t];
    clock(o);
  endrule;
endruleset;

-- a stray comes from a source that was never given this TID, because the
-- drain and the quiet period keep older copies out

ruleset t: Tid; d: Destination do
  rule "cycle starting stray decision"
    !writes(stage[3]) & strays_left > 0
    & (isundefined(allocated_to[t]) | allocated_to[t] != d)
  ==>
  var o: Op;
  begin
    strays_left := strays_left - 1;
    for e: Tid do
      if free_map[e] then release(e); endif;
    endfor;
    clear_op(o);
    o.valid := true;
    o.kind := DECIDE;
    o.tid := t;
    o.destination := d;
    o.generation := 1 - generation[t];
    clock(o);
  endrule;
endruleset;

-- a member's request times out, and its copies still come back as late
-- copies; with another error response waiting, the entry stays issued and
-- owes its error response; timeouts of other entries act on the set and
-- the scan as an answer does, so they are left out

ruleset t: Tid; owed: boolean do
  rule "cycle with a timeout"
    !busy() & timeouts_left > 0 & entry[t].state = ISSUED
    & exists i: Slot do ready[i].valid & ready[i].tid = t endexists
  ==>
  begin
    ready_cycle();
    timeouts_left := timeouts_left - 1;
    if owed then
      entry[t].expired := true;
    else
      entry[t].state := ANSWERED;
    endif;
    accepted[t] := true;
    before_floor[t] := false;
    leave_order(t);
    if FAULT != 7 then
      name_on_flag_port(t);
    endif;
  endrule;
endruleset;

-- the ageing visit writes an owed error response, and frees the entry if
-- both copies are already back

ruleset t: Tid do
  rule "cycle writing an owed error response"
    !busy() & entry[t].state = ISSUED & entry[t].expired
  ==>
  begin
    ready_cycle();
    entry[t].expired := false;
    if entry[t].back = 2 then
      window[entry[t].destination][bit_of(t)] := false;
      entry[t].state := FREE;
      entry[t].replayed := false;
      undefine entry[t].destination;
      undefine entry[t].sequence;
      entry[t].back := 0;
      release(t);
      if FAULT != 7 then
        name_on_flag_port(t);
      endif;
    else
      entry[t].state := ANSWERED;
    endif;
  endrule;
endruleset;

-- the path of the plane to destination 0 fails, and the set is then sent in
-- place from its first place; the destinations are alike, and a whole-plane
-- failure adds nothing, since a dropped member leaves the set as a taken one
-- does

-- allocations stop, because the set being sent takes no new member; a
-- stray changes no table, so strays stop as well to keep the run short

rule "cycle in which a path fails"
  !failed & !busy()
==>
begin
  ready_cycle();
  failed := true;
  replaying := true;
  allocations_left := 0;
  strays_left := 0;
  undefine next_sequence;
  for t: Tid do
    before_floor[t] := false;
    if entry[t].state = FREE then release(t); endif;
  endfor;
  for d: Destination do
    covered[d] := (d = 0);
    path_failed[d] := (d = 0);
  endfor;
  if FAULT != 9 then complete := false; endif;
endrule;

-- the path to destination 1 fails while the scope runs, and joins it; the
-- set being sent is dropped, because members of destination 1 may have been
-- dropped ahead of it, and the scan finds them all again in issue order

rule "cycle in which the scope grows"
  replaying & !path_failed[1] & !busy()
==>
begin
  ready_cycle();
  path_failed[1] := true;
  if FAULT != 10 then
    covered[1] := true;
    if FAULT != 11 then
      for i: Slot do clear_member(ready[i]); endfor;
    endif;
  endif;
endrule;

-- a first member that passes the take's checks is replayed
rule "cycle taking the first member"
  replaying & ready[0].valid & covered[ready[0].destination] & !busy()
==>
var m: Member;
begin
  m := ready[0];
  if candidate(m.tid) & entry[m.tid].sequence = m.sequence
     & entry[m.tid].destination = m.destination then
    if m.generation != generation[m.tid] then
      error "took a later allocation of the member's TID";
    endif;
    if exists e: Tid do
         candidate(e) & entry[e].destination = m.destination & older[e][m.tid]
       endexists then
      error "replayed ahead of an older entry of its destination";
    endif;
    entry[m.tid].replayed := true;
  endif;
  clear_member(ready[0]);
  ready_cycle();
endrule;

-- a first member outside the scope is dropped unchecked
rule "cycle dropping the first member"
  replaying & ready[0].valid & !covered[ready[0].destination] & !busy()
==>
begin
  clear_member(ready[0]);
  ready_cycle();
endrule;

-- the scan is taken as done in the cycle in which the set being sent has
-- gone, because no allocation comes after the failure; a member that ended
-- during the scan would only be passed over at its take, so it is left out,
-- and a scan that finds nothing ends the scope

rule "cycle loading the scan's set"
  replaying & !busy() & !exists i: Slot do ready[i].valid endexists
==>
var found: boolean;
begin
  ready_cycle();
  found := false;
  for i: Slot do
    for t: Tid do
      if !ready[i].valid & candidate(t) & covered[entry[t].destination]
         & !exists j: Slot do ready[j].valid & ready[j].tid = t endexists
         & !exists e: Tid do
              e != t & candidate(e) & covered[entry[e].destination] & older[e][t]
              & !exists j: Slot do ready[j].valid & ready[j].tid = e endexists
            endexists then
        ready[i].valid := true;
        ready[i].tid := t;
        ready[i].destination := entry[t].destination;
        ready[i].sequence := entry[t].sequence;
        ready[i].generation := generation[t];
        found := true;
      endif;
    endfor;
  endfor;
  if !found then
    replaying := false;
  endif;
endrule;

rule "everything idle"
  !busy() & settled() & (allocations_left = 0 | failed) & !replaying
  & forall t: Tid do !response_due[t][A] & !response_due[t][B] endforall
==>
begin
endrule;

invariant "a window bit names at most one live TID"
  forall t1: Tid do forall t2: Tid do
    (t1 < t2 & entry[t1].state != FREE & entry[t2].state != FREE
     & entry[t1].destination = entry[t2].destination)
      -> bit_of(t1) != bit_of(t2)
  endforall endforall;

invariant "window matches the live entries"
  forall d: Destination do forall b: Bit do
    window[d][b] = exists t: Tid do
      entry[t].state != FREE & entry[t].destination = d & bit_of(t) = b
    endexists
  endforall endforall;

invariant "a live TID is not also free for allocation"
  forall t: Tid do entry[t].state != FREE -> !free_map[t] endforall;

-- an issued entry is left out of the ready set only once it found the top
-- place taken, after which no later entry joins; after a path fails the
-- entries of other destinations are still candidates of the plane
invariant "a complete ready set holds every issued entry"
  forall t: Tid do
    (candidate(t) & complete & !(failed & covered[entry[t].destination]))
      -> exists i: Slot do ready[i].valid & ready[i].tid = t & ready[i].generation = generation[t] endexists
  endforall;

-- a surviving-plane head earlier than the floor then has no older entry of
-- its destination outside the set
invariant "no issued entry left out of an incomplete set is older than the floor"
  (!failed & !complete & exists i: Slot do ready[i].valid endexists)
    -> forall t: Tid do
         (candidate(t)
          & !exists i: Slot do ready[i].valid & ready[i].tid = t endexists)
           -> !before_floor[t]
       endforall;

-- a surviving-plane head older than the first member of the set being sent
-- then has no older entry of its destination left to replay outside the set,
-- once the scan has ended
invariant "no entry of the scope outside the set being sent is older than its first member"
  (replaying & ready[0].valid)
    -> forall t: Tid do
         (candidate(t) & covered[entry[t].destination]
          & !exists i: Slot do ready[i].valid & ready[i].tid = t endexists)
           -> !older[t][ready[0].tid]
       endforall;

invariant "a scope ends with every request of its failed paths replayed"
  (failed & !replaying)
    -> forall t: Tid do !(candidate(t) & path_failed[entry[t].destination]) endforall;
