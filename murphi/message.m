-- fault selects one removed rule or assumption: 0 none, 1 no window-bit rule
-- at allocation, 2 counts from sending, 3 replay leaves the failed plane's
-- queued flag set, 4 no quiet period after reset, 5 a plane may deliver a
-- response twice, 6 a failed path may still deliver, 7 counts alone without
-- plane sets, 8 host responses take the allocated TID, 9 one current plane
-- taken when a request leaves, 10 a timeout ends the ordering count, 11 a
-- path may deliver responses behind a lost one, 12 a path may deliver
-- requests behind a lost one, 13 a TID is given out while a cancelled
-- descriptor of it is still queued, 14 plane sets keep a failed plane,
-- 15 a posted packet ends its set's hold once sent, 16 the replay engine
-- clears a surviving-plane head only once the set being sent has gone;
-- faults 13 and 14 need a plane restore, which they enable
const
  FAULT: 0;

  TID_COUNT: 3;
  WINDOW_BITS: 2;
  HOST_WRITES: 2;
  CHANNEL_DEPTH: 2;
  SWAPS: 1;
  DUPLICATES: 1;
  FAILOVERS: 1;
  RESETS: 1;
  RESTORES: 0;
  REMOTE_TID: 7;

type
  Tid: 0..TID_COUNT-1;
  Bit: 0..WINDOW_BITS-1;
  Seq: 0..HOST_WRITES;
  Epoch: 0..RESETS;
  Plane: enum {A, B};
  Route: enum {ROUTE_A, ROUTE_B, ROUTE_BOTH};
  Depth: 0..CHANNEL_DEPTH;
  Slot: 0..CHANNEL_DEPTH-1;
  Kind: enum {WRITE, POSTED_WRITE, RESPONSE, REMOTE_READ, HOST_RESPONSE};
  Copy: enum {PLAIN, TWIN, REPLAY};

  -- seq and epoch travel with a write and come back in its response so the
  -- host can tell whose data it got; the part never looks at them
  Packet: record
    kind: Kind;
    tid: 0..REMOTE_TID;
    seq: Seq;
    epoch: Epoch;
    copy: Copy;
  end;

  Channel: record
    count: Depth;
    slot: array [Slot] of Packet;
  end;

  EntryState: enum {FREE, ISSUED, ANSWERED};

  Entry: record
    state: EntryState;
    remote: boolean;
    posted: boolean;
    seq: Seq;
    epoch: Epoch;
    plane: array [Plane] of boolean;
    set_bit: 0..1;
    queued: array [Plane] of boolean;
    out: array [Plane] of boolean;
    sent: boolean;
    timed_out: boolean;
    ready: boolean;
    result: Seq;
    result_epoch: Epoch;
  end;

  Queue: record
    count: 0..TID_COUNT;
    slot: array [Tid] of Tid;
  end;

  HostState: enum {UNSENT, WAITING, POSTED, GOOD, FAILED, ABANDONED};

  RemoteState: enum {REMOTE_IDLE, REMOTE_WAITING, REMOTE_DONE};

var
  entry: array [Tid] of Entry;
  window: array [Bit] of boolean;
  queue: array [Plane] of Queue;

  -- plane sets of the destination
  current_set: Route;
  pending_set: Route;
  set_pending: boolean;
  set_bit: 0..1;
  current: Plane;
  newest_posted: boolean;

  route: Route;
  failed: array [Plane] of boolean;
  pending: boolean;
  quiet: boolean;

  -- first member of the set being sent, kept for the old head rule only
  sending: Tid;

  -- planes, destination and host
  to_destination: array [Plane] of Channel;
  to_part: array [Plane] of Channel;
  lost_request: array [Plane] of boolean;
  lost_response: array [Plane] of boolean;
  silent: array [Plane] of boolean;

  host: array [1..HOST_WRITES] of HostState;
  host_epoch: array [1..HOST_WRITES] of Epoch;
  epoch: Epoch;
  value: Seq;
  applied_once: array [1..HOST_WRITES] of boolean;
  remote: RemoteState;

  swaps_left: 0..SWAPS;
  duplicates_left: 0..DUPLICATES;
  failovers_left: 0..FAILOVERS;
  resets_left: 0..RESETS;
  restores_left: 0..1;

-- functions

function bit_of(t: Tid): Bit;
begin
  return t % WINDOW_BITS;
end;

function other(p: Plane): Plane;
begin
  if p = A then return B; else return A; endif;
end;

function live(t: Tid): boolean;
begin
  return entry[t].state != FREE;
end;

function in_flight(t: Tid; p: Plane): boolean;
begin
  for i: Slot do
    if i < to_destination[p].count then
      if to_destination[p].slot[i].kind = WRITE & to_destination[p].slot[i].tid = t then return true; endif;
    endif;
    if i < to_part[p].count then
      if to_part[p].slot[i].kind = RESPONSE & to_part[p].slot[i].tid = t then return true; endif;
    endif;
  endfor;
  return false;
end;

function mode_of(r: Route; p: Plane): boolean;
begin
  return r = ROUTE_BOTH | (r = ROUTE_A & p = A) | (r = ROUTE_B & p = B);
end;

-- unanswered from allocation; after a timeout, until no copy is queued and
-- every sent copy is back or drained, whether or not the host has taken the
-- error response
function counted(e: Tid): boolean;
begin
  return !entry[e].remote
    & (FAULT != 2 | entry[e].sent)
    & (entry[e].state = ISSUED
       | (FAULT != 10 & entry[e].state = ANSWERED & entry[e].timed_out
          & (entry[e].queued[A] | entry[e].queued[B] | entry[e].out[A] | entry[e].out[B])));
end;

function current_count_zero(): boolean;
begin
  return !exists e: Tid do counted(e) & entry[e].set_bit = set_bit endexists;
end;

function single_on(o: Plane; p: Plane; t: Tid): boolean;
begin
  return exists e: Tid do
    e != t & counted(e) & entry[e].plane[o] & !entry[e].plane[p]
  endexists;
end;

-- ordering rule
function may_leave(t: Tid; p: Plane): boolean;
begin
  if FAULT = 7 then
    return !single_on(other(p), p, t);
  endif;
  if FAULT = 9 then
    return current = p | !single_on(current, p, t);
  endif;
  return entry[t].set_bit = set_bit;
end;

procedure take_plane(p: Plane);
begin
  if FAULT = 9 then current := p; endif;
end;

-- the pending set becomes current when the current count reaches zero
procedure settle();
begin
  if set_pending & current_count_zero() then
    set_bit := 1 - set_bit;
    current_set := pending_set;
    set_pending := false;
    undefine pending_set;
  endif;
end;

function set_usable(r: Route): boolean;
begin
  return forall p: Plane do mode_of(r, p) -> !failed[p] endforall;
end;

function adds_plane(r: Route): boolean;
begin
  return exists p: Plane do mode_of(r, p) & !mode_of(current_set, p) endexists;
end;

-- the design keeps a posted packet in flight for the drain timeout after its
-- send, which exceeds the planes' longest round trip, so here until no posted
-- write is left on the way to the destination
function posted_in_flight(r: Route): boolean;
begin
  return exists p: Plane do exists i: Slot do
    mode_of(r, p) & i < to_destination[p].count & to_destination[p].slot[i].kind = POSTED_WRITE
  endexists endexists;
end;

-- plane set of a new request, which may override its route; a posted packet
-- gives no proof of its arrival, so the packet after it keeps its planes
procedure join_set(t: Tid; var r: Route);
begin
  if FAULT != 15 & !set_pending & newest_posted & adds_plane(r) & set_usable(current_set)
     & (!current_count_zero() | posted_in_flight(current_set)) then
    r := current_set;
  endif;
  if set_pending then
    r := pending_set;
    entry[t].set_bit := 1 - set_bit;
  elsif r = current_set then
    entry[t].set_bit := set_bit;
  elsif current_count_zero() then
    current_set := r;
    entry[t].set_bit := set_bit;
  else
    pending_set := r;
    set_pending := true;
    entry[t].set_bit := 1 - set_bit;
  endif;
end;

procedure push(var c: Channel; k: Kind; t: 0..REMOTE_TID; s: Seq; e: Epoch; d: Copy);
begin
  c.slot[c.count].kind := k;
  c.slot[c.count].tid := t;
  c.slot[c.count].seq := s;
  c.slot[c.count].epoch := e;
  c.slot[c.count].copy := d;
  c.count := c.count + 1;
end;

-- a silent path takes packets and delivers none
procedure send(p: Plane; k: Kind; t: 0..REMOTE_TID; s: Seq; e: Epoch; d: Copy);
begin
  if !silent[p] then
    push(to_destination[p], k, t, s, e, d);
  endif;
end;

procedure remove(var c: Channel; i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < c.count then
      c.slot[j] := c.slot[j + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure pop_queue(p: Plane);
begin
  for j: Tid do
    if j + 1 < queue[p].count then
      queue[p].slot[j] := queue[p].slot[j + 1];
    endif;
  endfor;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].slot[queue[p].count];
end;

procedure push_queue(p: Plane; t: Tid);
begin
  queue[p].slot[queue[p].count] := t;
  queue[p].count := queue[p].count + 1;
end;

procedure free_entry(t: Tid);
begin
  if !entry[t].remote then
    window[bit_of(t)] := false;
  endif;
  entry[t].state := FREE;
  entry[t].remote := false;
  entry[t].posted := false;
  entry[t].sent := false;
  entry[t].timed_out := false;
  entry[t].ready := false;
  for p: Plane do
    entry[t].plane[p] := false;
    entry[t].queued[p] := false;
    entry[t].out[p] := false;
  endfor;
  undefine entry[t].seq;
  undefine entry[t].set_bit;
  undefine entry[t].epoch;
  undefine entry[t].result;
  undefine entry[t].result_epoch;
end;

-- cancel the copies that have not left
procedure cancel_unsent(t: Tid);
begin
  for p: Plane do
    entry[t].queued[p] := false;
  endfor;
end;

-- a set that loses its failed plane keeps the other one
function without(r: Route; f: Plane): Route;
begin
  if f = A then return ROUTE_B; else return ROUTE_A; endif;
end;

-- a failed plane in the route is replaced by the surviving one
function effective(r: Route): Route;
begin
  if failed[A] then return ROUTE_B; endif;
  if failed[B] then return ROUTE_A; endif;
  return r;
end;

-- a cancelled descriptor still in a queue would come alive again under a new
-- packet of the same TID, so a TID is not given out until every queue has
-- dropped it
function in_queue(t: Tid): boolean;
begin
  return FAULT != 13 & exists p: Plane do exists i: Tid do
    i < queue[p].count & queue[p].slot[i] = t
  endexists endexists;
end;

function allocatable(t: Tid): boolean;
begin
  return entry[t].state = FREE & !in_queue(t) & (FAULT = 1 | !window[bit_of(t)]);
end;

function host_next(): 0..HOST_WRITES;
begin
  for h := 1 to HOST_WRITES do
    if host[h] = UNSENT then return h; endif;
  endfor;
  return 0;
end;

function idle(): boolean;
begin
  return host_next() = 0
    & (forall h: 1..HOST_WRITES do host[h] != WAITING endforall)
    & (forall t: Tid do entry[t].state = FREE endforall)
    & (forall p: Plane do to_destination[p].count = 0 & to_part[p].count = 0 & queue[p].count = 0 endforall);
end;

-- start

startstate
begin
  for t: Tid do
    entry[t].remote := false;
    free_entry(t);
  endfor;
  for b: Bit do window[b] := false; endfor;
  for p: Plane do
    queue[p].count := 0;
    to_destination[p].count := 0;
    to_part[p].count := 0;
    failed[p] := false;
    lost_request[p] := false;
    lost_response[p] := false;
    silent[p] := false;
  endfor;
  current := A;
  current_set := ROUTE_A;
  undefine pending_set;
  set_pending := false;
  set_bit := 0;
  newest_posted := false;
  route := ROUTE_A;
  pending := false;
  undefine sending;
  quiet := false;
  for h := 1 to HOST_WRITES do
    host[h] := UNSENT;
    undefine host_epoch[h];
    applied_once[h] := false;
  endfor;
  epoch := 0;
  value := 0;
  remote := REMOTE_IDLE;
  swaps_left := SWAPS;
  duplicates_left := DUPLICATES;
  failovers_left := FAILOVERS;
  resets_left := RESETS;
  if FAULT = 13 | FAULT = 14 then restores_left := 1; else restores_left := RESTORES; endif;
endstartstate;

-- host writes and allocation

-- a posted write gets no response, and the host does not wait for one; only
-- the first write may be posted, to stay under five minutes
ruleset t: Tid; posted: boolean do
  rule "host write allocated"
    !quiet & host_next() != 0 & allocatable(t) & (!posted | host_next() = 1)
  ==>
  var h: 1..HOST_WRITES;
  var r: Route;
  begin
    h := host_next();
    if posted then host[h] := POSTED; else host[h] := WAITING; endif;
    host_epoch[h] := epoch;
    r := effective(route);
    if FAULT != 7 & FAULT != 9 then join_set(t, r); else entry[t].set_bit := 0; endif;
    newest_posted := posted;
    entry[t].posted := posted;
    entry[t].state := ISSUED;
    entry[t].seq := h;
    entry[t].epoch := epoch;
    window[bit_of(t)] := true;
    r := effective(r);
    for p: Plane do
      if mode_of(r, p) then
        entry[t].plane[p] := true;
        entry[t].queued[p] := true;
        push_queue(p, t);
      endif;
    endfor;
  endrule;
endruleset;

rule "host write refused"
  !quiet & host_next() != 0
  & !(exists t: Tid do allocatable(t) endexists)
==>
begin
  host[host_next()] := FAILED;
endrule;

function surviving(): Plane;
begin
  if failed[A] then return B; else return A; endif;
end;

-- every unanswered request of the failed path with no copy on the surviving
-- plane, sent or only queued, and every posted packet and host response
-- queued there
function in_scope(t: Tid): boolean;
var f: Plane;
begin
  f := other(surviving());
  if entry[t].remote | entry[t].posted then
    return entry[t].queued[f] & !entry[t].plane[surviving()];
  endif;
  return entry[t].state = ISSUED & entry[t].plane[f] & !entry[t].plane[surviving()];
end;

-- a queue head older than every request left to replay goes first
function ahead_of_replay(t: Tid): boolean;
begin
  return entry[t].remote
    | forall e: Tid do in_scope(e) -> entry[e].seq > entry[t].seq endforall;
end;

-- A head that waits for a running scan waits for a step that can always
-- fire, so the scan is taken as ended at the failover. The old rule gave the
-- engine that knowledge only once the set being sent had gone.
function engine_knows(): boolean;
begin
  return FAULT != 16 | isundefined(sending) | !in_scope(sending);
end;

function oldest_in_scope(t: Tid): boolean;
begin
  return in_scope(t)
    & forall e: Tid do (e != t & in_scope(e)) -> entry[e].seq > entry[t].seq endforall;
end;

-- egress

ruleset p: Plane do
  rule "stale descriptor discarded"
    queue[p].count > 0 & !entry[queue[p].slot[0]].queued[p]
  ==>
  begin
    pop_queue(p);
  endrule;

  -- a failed path sends nothing, its heads wait for the replay to take them
  rule "queue head sent"
    queue[p].count > 0 & entry[queue[p].slot[0]].queued[p] & !failed[p]
    & (!pending | entry[queue[p].slot[0]].remote | (engine_knows() & ahead_of_replay(queue[p].slot[0])))
    & to_destination[p].count < CHANNEL_DEPTH
    & (entry[queue[p].slot[0]].remote | may_leave(queue[p].slot[0], p))
  ==>
  var t: Tid;
  begin
    t := queue[p].slot[0];
    pop_queue(p);
    entry[t].queued[p] := false;
    entry[t].sent := true;
    if entry[t].remote then
      if FAULT = 8 then
        send(p, HOST_RESPONSE, t, 0, entry[t].epoch, PLAIN);
      else
        send(p, HOST_RESPONSE, REMOTE_TID, 0, entry[t].epoch, PLAIN);
      endif;
      free_entry(t);
    elsif entry[t].posted then
      if entry[t].plane[A] & entry[t].plane[B] then
        send(p, POSTED_WRITE, t, entry[t].seq, entry[t].epoch, TWIN);
      else
        send(p, POSTED_WRITE, t, entry[t].seq, entry[t].epoch, PLAIN);
      endif;
      if !entry[t].queued[other(p)] then free_entry(t); endif;
      settle();
    else
      entry[t].out[p] := true;
      take_plane(p);
      if entry[t].plane[A] & entry[t].plane[B] then
        send(p, WRITE, t, entry[t].seq, entry[t].epoch, TWIN);
      else
        send(p, WRITE, t, entry[t].seq, entry[t].epoch, PLAIN);
      endif;
    endif;
  endrule;
endruleset;

-- destination

-- a destination that is sent redundant writes drops the second copy of a
-- write it has applied; a replay may take the destination back to an older
-- write, and the invariants check that the replays after it restore the value
ruleset p: Plane do
  rule "destination applies write"
    to_destination[p].count > 0 & !lost_request[p]
    & ((to_destination[p].slot[0].kind = WRITE & to_part[p].count < CHANNEL_DEPTH)
       | to_destination[p].slot[0].kind = POSTED_WRITE)
  ==>
  var w: Packet;
  begin
    w := to_destination[p].slot[0];
    remove(to_destination[p], 0);
    if w.seq >= value then
      value := w.seq;
    elsif w.copy = REPLAY then
      value := w.seq;
    elsif !(w.copy = TWIN & applied_once[w.seq]) then
      error "write reached the destination out of host order";
    endif;
    applied_once[w.seq] := true;
    if w.kind = WRITE then
      push(to_part[p], RESPONSE, w.tid, w.seq, w.epoch, PLAIN);
    endif;
  endrule;

  rule "destination gets host response"
    to_destination[p].count > 0 & to_destination[p].slot[0].kind = HOST_RESPONSE & !lost_request[p]
  ==>
  begin
    if remote = REMOTE_IDLE | to_destination[p].slot[0].tid != REMOTE_TID then
      error "remote node got a response it did not ask for";
    endif;
    remote := REMOTE_DONE;
    remove(to_destination[p], 0);
  endrule;

  rule "destination sends remote read"
    remote = REMOTE_IDLE & to_part[p].count < CHANNEL_DEPTH & !silent[p]
  ==>
  begin
    remote := REMOTE_WAITING;
    push(to_part[p], REMOTE_READ, REMOTE_TID, 0, epoch, PLAIN);
  endrule;
endruleset;

-- planes

-- a path that loses a packet loses every later one in that direction,
-- because a write delivered behind a lost one, or a response delivered behind
-- a lost one, would let a replay undo a newer write
ruleset p: Plane; i: Slot do
  rule "plane drops request"
    i < to_destination[p].count & (FAULT = 12 | lost_request[p] | i = 0)
  ==>
  begin
    if FAULT != 12 then lost_request[p] := true; endif;
    remove(to_destination[p], i);
  endrule;

  rule "plane drops response"
    i < to_part[p].count & (FAULT = 11 | lost_response[p] | i = 0)
  ==>
  begin
    if FAULT != 11 then lost_response[p] := true; endif;
    remove(to_part[p], i);
  endrule;
endruleset;

-- only under the fault that shows why the design assumes no duplicates
ruleset p: Plane do
  rule "plane duplicates response"
    FAULT = 5 & duplicates_left > 0 & to_part[p].count > 0 & to_part[p].count < CHANNEL_DEPTH
    & to_part[p].slot[0].kind = RESPONSE
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    push(to_part[p], RESPONSE, to_part[p].slot[0].tid, to_part[p].slot[0].seq, to_part[p].slot[0].epoch, PLAIN);
  endrule;
endruleset;

-- duplicate decision

ruleset p: Plane do
  rule "response decided"
    to_part[p].count > 0 & to_part[p].slot[0].kind = RESPONSE & !lost_response[p]
  ==>
  var r: Packet;
  var t: Tid;
  begin
    r := to_part[p].slot[0];
    remove(to_part[p], 0);
    if !quiet & r.tid < TID_COUNT then
      t := r.tid;
      if window[bit_of(t)] & entry[t].state = ISSUED & !entry[t].remote then
        entry[t].state := ANSWERED;
        entry[t].ready := true;
        entry[t].result := r.seq;
        entry[t].result_epoch := r.epoch;
        entry[t].out[p] := false;
        cancel_unsent(t);
        settle();
      elsif window[bit_of(t)] & entry[t].state = ANSWERED & !entry[t].remote then
        entry[t].out[p] := false;
        settle();
      endif;
    endif;
  endrule;

  rule "remote read taken"
    to_part[p].count > 0 & to_part[p].slot[0].kind = REMOTE_READ & !lost_response[p]
  ==>
  var placed: boolean;
  begin
    remove(to_part[p], 0);
    placed := false;
    if !quiet then
      for t: Tid do
        if !placed & entry[t].state = FREE & !in_queue(t) then
          placed := true;
          entry[t].state := ANSWERED;
          entry[t].remote := true;
          entry[t].ready := true;
          entry[t].set_bit := 0;
          entry[t].seq := 0;
          entry[t].epoch := epoch;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- host delivery from the ready map

ruleset t: Tid do
  rule "host gets response"
    entry[t].ready & !entry[t].remote
  ==>
  var h: 1..HOST_WRITES;
  begin
    h := entry[t].seq;
    if host[h] != WAITING then
      error "host got a response it was not waiting for";
    endif;
    if isundefined(entry[t].result) then
      host[h] := FAILED;
    elsif entry[t].result != h | entry[t].result_epoch != host_epoch[h] then
      error "host got the response to another request";
    else
      host[h] := GOOD;
    endif;
    entry[t].ready := false;
  endrule;

  -- the host answers at once with byte 3 as received
  rule "host answers remote read"
    entry[t].ready & entry[t].remote
    & exists p: Plane do !failed[p] endexists
  ==>
  var p: Plane;
  begin
    entry[t].ready := false;
    if failed[A] then p := B; else p := A; endif;
    entry[t].plane[p] := true;
    entry[t].queued[p] := true;
    push_queue(p, t);
  endrule;
endruleset;

-- timeout, drain and free

ruleset t: Tid do
  -- a request that has not left may time out as well, but that only cancels
  -- its copies, and allowing it here would hide a deadlock behind timeouts;
  -- once a copy has left, the other copy of a redundant request is still
  -- sent, because it holds the place of the request ahead of later ones
  rule "request timeout"
    entry[t].state = ISSUED & !entry[t].remote & !entry[t].posted & entry[t].sent
  ==>
  begin
    entry[t].state := ANSWERED;
    entry[t].timed_out := true;
    entry[t].ready := true;
    undefine entry[t].result;
    undefine entry[t].result_epoch;
    settle();
  endrule;

  rule "entry freed"
    entry[t].state = ANSWERED & !entry[t].remote & !entry[t].ready
    & !entry[t].queued[A] & !entry[t].queued[B]
    & !entry[t].out[A] & !entry[t].out[B]
  ==>
  begin
    free_entry(t);
    settle();
  endrule;
endruleset;

-- the drain timeout exceeds the round trip, so a drain is allowed only once
-- no copy of the TID is left in the plane
ruleset t: Tid; p: Plane do
  rule "copy drained"
    entry[t].out[p] & !in_flight(t, p)
  ==>
  begin
    entry[t].out[p] := false;
    settle();
  endrule;
endruleset;

-- route swap between host packets

ruleset r: Route do
  rule "route swap"
    swaps_left > 0 & r != route
  ==>
  begin
    swaps_left := swaps_left - 1;
    route := r;
  endrule;
endruleset;

-- failover and replay

-- the failed path goes silent, losing what it holds, unless the fault lets it
-- deliver; redundant requests lose only their copy on the failed plane
ruleset f: Plane do
  rule "path fails over"
    failovers_left > 0 & !quiet & !failed[other(f)]
  ==>
  begin
    failovers_left := failovers_left - 1;
    failed[f] := true;
    pending := true;
    if FAULT != 14 then
      current_set := without(current_set, f);
      if set_pending then pending_set := without(pending_set, f); endif;
    endif;
    if FAULT != 6 then
      silent[f] := true;
      while to_destination[f].count > 0 do remove(to_destination[f], 0); endwhile;
      while to_part[f].count > 0 do remove(to_part[f], 0); endwhile;
    endif;
    for t: Tid do
      if live(t) & !entry[t].remote & entry[t].plane[f] & entry[t].plane[other(f)]
         & FAULT != 3 then
        entry[t].queued[f] := false;
        if entry[t].posted & !entry[t].queued[other(f)] then free_entry(t); endif;
      endif;
    endfor;
    if FAULT = 16 then
      for t: Tid do
        if oldest_in_scope(t) then sending := t; endif;
      endfor;
    endif;
    settle();
  endrule;
endruleset;

ruleset t: Tid do
  rule "replay sends entry"
    pending & !quiet & oldest_in_scope(t)
    & to_destination[surviving()].count < CHANNEL_DEPTH
    & (entry[t].remote | may_leave(t, surviving()))
  ==>
  var s: Plane;
  begin
    s := surviving();
    if FAULT != 3 then entry[t].queued[other(s)] := false; endif;
    if entry[t].remote then
      send(s, HOST_RESPONSE, REMOTE_TID, 0, entry[t].epoch, PLAIN);
      free_entry(t);
    elsif entry[t].posted then
      send(s, POSTED_WRITE, t, entry[t].seq, entry[t].epoch, REPLAY);
      free_entry(t);
      settle();
    else
      entry[t].plane[other(s)] := false;
      entry[t].plane[s] := true;
      entry[t].out[s] := true;
      entry[t].sent := true;
      take_plane(s);
      send(s, WRITE, t, entry[t].seq, entry[t].epoch, REPLAY);
    endif;
  endrule;
endruleset;

-- a repaired plane is restored once its replay is done, and delivers again
ruleset f: Plane do
  rule "plane restored"
    restores_left > 0 & failed[f] & !pending
  ==>
  begin
    restores_left := restores_left - 1;
    failed[f] := false;
    silent[f] := false;
    lost_request[f] := false;
    lost_response[f] := false;
  endrule;
endruleset;

rule "replay done"
  pending & !(exists t: Tid do in_scope(t) endexists)
==>
begin
  pending := false;
  undefine sending;
endrule;

-- core reset and quiet period

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := epoch + 1;
  for t: Tid do free_entry(t); endfor;
  for b: Bit do window[b] := false; endfor;
  for p: Plane do
    while queue[p].count > 0 do pop_queue(p); endwhile;
    failed[p] := false;
  endfor;
  current := A;
  current_set := ROUTE_A;
  undefine pending_set;
  set_pending := false;
  set_bit := 0;
  newest_posted := false;
  pending := false;
  undefine sending;
  if FAULT != 4 then quiet := true; endif;
  for h := 1 to HOST_WRITES do
    if host[h] = WAITING then host[h] := ABANDONED; endif;
  endfor;
endrule;

-- the quiet period exceeds the round trip, so it ends only with the planes empty
rule "quiet period ends"
  quiet
  & (forall p: Plane do to_destination[p].count = 0 & to_part[p].count = 0 endforall)
==>
begin
  quiet := false;
endrule;

rule "everything idle"
  idle()
==>
begin
endrule;

-- invariants

invariant "a window bit names at most one live TID"
  forall t1: Tid do forall t2: Tid do
    (t1 < t2 & live(t1) & live(t2) & !entry[t1].remote & !entry[t2].remote)
      -> bit_of(t1) != bit_of(t2)
  endforall endforall;

invariant "window bit set for every live request"
  forall t: Tid do
    (live(t) & !entry[t].remote) -> window[bit_of(t)]
  endforall;

invariant "a request is held by at most one TID"
  forall t1: Tid do forall t2: Tid do
    (t1 < t2 & live(t1) & live(t2) & !entry[t1].remote & !entry[t2].remote)
      -> !(entry[t1].seq = entry[t2].seq & entry[t1].epoch = entry[t2].epoch)
  endforall endforall;

invariant "a window bit is set only under a live request"
  forall b: Bit do
    window[b] -> exists t: Tid do live(t) & !entry[t].remote & bit_of(t) = b endexists
  endforall;

invariant "no copy left queued on a failed plane after the replay"
  !pending -> forall t: Tid do forall p: Plane do
    failed[p] -> !entry[t].queued[p]
  endforall endforall;

invariant "the destination keeps every write the host saw answered"
  forall h: 1..HOST_WRITES do host[h] = GOOD -> value >= h endforall;
