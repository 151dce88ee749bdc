Protocol models
===============

The request tracker, the replay engine and the duplicate filter carry the
part's protocol: which TID names which request, which copy of a response is
the one the host sees, and in which order requests reach a destination. Two
Murphi models check that protocol, at the smallest size at which requests
collide. Both are checked with Rumur, which explores every reachable state of a model
breadth first, so a counterexample it prints is close to the shortest one.

``murphi/message.m`` models packets: the host, the part, two planes and one
destination. ``murphi/pipeline.m`` models the response pipeline cycle by
cycle, with the tracker entries and duplicate windows that it reads and
writes. Each model has a constant ``FAULT`` that removes one rule of the
design or one assumption about the planes. The value 0 is the design as the
Prospero-RPM specification gives it.

Message model
-------------

The host sends two writes to one address of one destination. The first is
a posted write or a write with response, and the second is a write with
response. Each write carries its host sequence number and the reset epoch in which it
was sent, the destination returns both in its response, and the host checks
them. The part never reads these two fields.

The part allocates a TID whose window bit is idle and places the request in
a plane set as the specification's ordering rule does: a current set, at
most one pending set, and a set bit in each entry that says which of the two
it joined. A request counts from allocation until its first good response, and a
posted write until its copies have been sent or cancelled, when it is
freed. A write whose plane set adds a plane to the current set, while no
set is pending, joins the current set instead when the newest write before
it was posted, no plane of the current set has failed, and the posted write
may still be on its way: the current count is not zero or a posted write is
still in a plane of the current set. The design bounds that time by the
drain timeout, which exceeds the planes' longest round trip, as the model
bounds a drain. A request that
timed out counts until no copy of it is queued and every copy
that was sent is back or has drained, whether or not the host has taken its
error response. It pushes a
descriptor with a queued flag into the egress queue of each plane of its
set. A queue discards a head whose queued flag is clear and otherwise sends
it when its set is current. A response is decided as in the specification:
an idle window bit or an entry of a remote request is a stray, an issued
entry takes the first copy, an answered entry drops the late copy. The first
copy is stored, marked in the ready map and cancels the copies of its
request that have not left. The host transmitter takes ready TIDs in any
order. An answered entry is freed after delivery, when no copy is queued and
every copy that was sent is back or has drained.

A remote read from the destination takes a free TID without a window bit,
goes to the host, and the host's response leaves with byte 3 as received.

The environment may at any time swap the route (A, B or both), fail a path
over to the other plane, reset the core, and drop requests or responses.
A failover replays every unanswered request of the failed path that has no
copy on the surviving plane, whether it was sent or only queued, in issue
order, together with a posted write or host response still queued there.
While the replay is pending, a queue head leaves only when it is older than
every request left to replay. The replay engine knows which requests are
left once its scan has ended. A head that waits for a scan under way waits
only for a step that can always fire, so the model takes the scan as ended
at the failover. ``FAULT`` 16 restores the earlier rule, under which a head
of a scope that started without that knowledge also waited for the set
being sent to go, which the model takes to hold the oldest request left to
replay. A failed path sends nothing. The failover also takes the
failed plane out of the destination's current and pending sets. A TID is
given out only when no descriptor of it is left in either queue, sent or
cancelled.

With ``RESTORES`` at 1, software may restore the failed plane once its replay
is done, and the plane then delivers again. ``make model`` leaves this out to
stay under five minutes, and a single run checks it (see Running the
models). Faults 13 and 14 enable the restore themselves.

The model holds no replay sets. The replay takes the oldest entry of the
scope that is left to replay, and a queue head is compared with every entry
left to replay, which is what the replay engine's sets, its scan and its
floor must give. Its ending events are the rules that answer, time out,
cancel and free an entry, and they act at once. The entry's sequence field is
the host's write number, which never wraps at this size, so comparing it
directly gives the same order as the design's 11-bit difference. Release 1.2
changed how the engine holds its sets (the ready set of the failed plane is
sent in place, sequence numbers are kept as issued, and every ending event
comes on the tracker's flag port) but not which entries it replays or in
which order, so the message model was the same as in release 1.1.

Release 1.3 lets a scope take in every later path failure of its plane, lets
a request that times out owe its error response, and puts the tracker's sent
events ahead of the replay takes. The message model has one destination, so
its scope cannot grow, and it has no cycles, so the order of the tracker's
events does not arise. It writes the error response at the timeout and lets
the host take it at any later step, so an error response that is owed and
written later is one of the orders it already covers. Its ageing never
stops, because a drain is allowed whenever the plane holds no copy. The one
change is the count of a timed-out request, which used to end at the free,
after the host had taken the error response. It now ends when the copies
are done, as the ageing visit marks an answered or owed entry in the design,
and the pending set can become current before the host has the error
response.

The environment keeps the assumptions of the specification's section What
the design assumes of the planes. Each plane carries packets in order, and
a plane that drops a packet drops every later one in that direction. A path
declared failed goes silent at the failover: the packets it holds are lost,
and it delivers nothing afterwards. No plane delivers a packet twice. The
destination applies each write and answers it, and it drops the second copy
of a redundant write that it has already applied. A replay may take the
destination back to an older write, so the order check accepts a step back
only from a replayed copy, and an invariant checks that the destination
never holds a value older than a write that the host has seen answered.
Fault values 5, 6, 11 and 12 each remove one of these assumptions.

Two timers are modelled by the condition they guarantee rather than by
counting. The drain time of a copy has passed when no packet with its TID is
left on that plane, because the drain timeout exceeds the planes' longest
round trip. The quiet period after a core reset ends only when both planes
are empty, for the same reason. A request timeout may end any issued request
that has been sent. A request still queued can time out in the design too,
which only cancels its copies, and the model leaves that out so that a
deadlock of the ordering rule cannot hide behind timeouts.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
     - Design
   * - Destinations, addresses
     - 1, 1
     - 256, 65,536
   * - TIDs
     - 3
     - 256
   * - Window bits
     - 2 (TID 0 and TID 2 share bit 0)
     - 64
   * - Host writes
     - 2, the first posted or with response, the second with response
     - unbounded
   * - Remote reads
     - 1
     - unbounded
   * - Packets per plane and direction
     - 2
     - bounded by the plane
   * - Route swaps, failovers, core resets
     - 1 each
     - unbounded
   * - Duplicated responses
     - 1, only with ``FAULT`` at 5
     - none assumed
   * - Plane restores
     - 0, or 1 with ``RESTORES`` at 1 and with ``FAULT`` at 13 or 14
     - unbounded

Pipeline model
--------------

Each op of the response pipeline is either a duplicate decision (plane,
TID, source) or an allocation (TID, destination). One op can enter per cycle.
The op reads its tracker entry and the window of its destination in the cycle
it enters, the registered read data are present two cycles later, the
decision takes that cycle, and the writes go to the memories in the next
cycle. The tables are the tracker entries (state, kind, plane set,
destination, copies back) and one 2-bit window per destination. The free
TIDs are held in flops: a TID is reserved when its allocation enters and
returned when it is freed or the allocation finds its bit live.

Two bypasses and one stall are modelled. Every write is forwarded into the
registered entry and window of every op of the same address that is one or
two cycles behind. Window writes go through the bit mask, one bit each. A new
op cannot enter in a cycle in which the op ahead of it writes, because the
memory has one port and the write wins.

Every allocation is sent on both planes, so each TID gets an A and a B copy
back, at any cycle after its allocation has written. A single stray is a
response from a source that was never given that TID. The model covers the
stale duplicate window and the window aliasing cases of the design review:
two copies of one TID decided a cycle apart, and an allocation to the same
destination one or two cycles behind a decision or another allocation.

The model also holds the set of the one plane that fails, which the replay
reads long after the pipeline wrote the entries it names. Until the failure
it is the plane's ready set of two places. An allocation joins at the top
place when it writes its entry, if the set is complete and the top place is
free, with its TID, destination and issue sequence number as issued. An
allocation that finds the top place taken stays out, and the set is then
incomplete. A place left empty closes by one place a cycle. Every answer,
timeout and free names its TID on the tracker's flag port, and the member
with that TID leaves in the next cycle. The model checks that the port never
has two TIDs to name in one cycle. Sequence numbers wrap after two
allocations, so a TID given again soon meets its old number. The issue order
of the live requests is kept apart from them, as a relation between entries
that stands for the design's 11-bit difference.

A timeout may end the request of a member at any idle cycle. It either
writes the error response at once, and the entry is answered, or, as when
another error response waits, it leaves the entry issued with the kind of a
timed-out request, which owes its error response. The ageing visit writes
an owed error response at a later idle cycle, and frees the entry in that
write if both copies are already back. The decision takes a copy for an
owed entry as a late copy, and the take and the scan pass the entry over.
The model has one timeout, so which of the two it is stays a free choice.

The path of the plane to destination 0 may fail at any idle cycle. No
allocation or stray starts after it, because the set being sent takes no
new member and a stray writes no table. The set is marked incomplete and
sent in place from its first place, one member a cycle. A first member of a
destination outside the scope is dropped without a check. A first member of
a destination in the scope is taken: if its entry is issued, not owed, not
replayed, and has the same sequence number and destination, it is replayed
and its plane set becomes the surviving plane, and otherwise it is passed
over. In the idle cycle after the set being sent has gone, the scan loads
the set with the two oldest requests of the scope that are still to be
replayed, and a scan that finds none ends the scope. The model takes the
scan as done at that moment, because no allocation comes after the failure.
It leaves out a member that ended while the scan ran, which the take would
pass over.

While the scope runs, the path to destination 1 may fail at any idle cycle,
and it joins the scope. The set being sent is dropped and the scan loads
the oldest requests of the grown scope, so that the members of destination 1
that were dropped while it was outside the scope come back in issue order.
The design keeps a member whose take has started, but a take lasts one
cycle in the model, so no take is under way when the scope grows. The two
destinations are alike, and a failure of the whole plane adds nothing to a
scope that already holds both.

The model keeps the issue number of the newest member that joined, even
after that member has ended, and compares a surviving-plane head with it
(the floor). A head earlier than the floor may leave only if no entry left
out of the set is older than the floor. The model marks the issued entries
older than the allocation that the floor names and checks this before the
failure. The design reads the floor from the top place of a full set, which
holds the newest member that joined, and takes an incomplete set whose top
place is empty as telling nothing, so it uses the floor in a subset of the
cases that the model checks.

Once a scan has ended, the design also takes the oldest member of the
building set as the floor, so that a surviving-plane head older than the
first member of the set being sent never waits for the next set while that
member waits for a copy queued behind the head. The model checks the fact
that this rests on: while the set being sent holds a member, no candidate of
the scope outside the set is older than its first member.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Size
   * - TIDs
     - 3 (TID 0 and TID 2 share bit 0)
   * - Destinations
     - 2
   * - Window bits
     - 2
   * - Allocations
     - 4
   * - Strays
     - 1, before the failure
   * - Pipeline stages behind the read
     - 3
   * - Ready set members, sequence numbers
     - 2, 2
   * - Timeouts
     - 1, of a member, answered or owed
   * - Path failures
     - 2, the path to destination 0 and then, while its scope runs, the
       path to destination 1

Invariants
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
     - Model
   * - Ownership
     - no two live TIDs of one destination share a window bit; the window bit
       of every live request is set, and no other; a request is held by at
       most one TID; a live TID is not free for allocation
     - both
   * - Data
     - the host gets the response of its own request from its own reset epoch,
       at most once, and gets nothing it is not waiting for; a remote node
       gets its own TID back
     - message
   * - Data
     - a response is accepted only for the allocation it answers, and at most
       one copy per allocation, where a timeout counts as the answer
     - pipeline
   * - Order
     - no write, posted or with response, reaches the destination after a
       later write of the host, apart from a replayed copy and the second
       copy of a redundant write that the destination has already applied
     - message
   * - Order
     - the destination never holds a value older than a write that the host
       has seen answered
     - message
   * - Replay
     - once the replay is done, no copy is left queued for a failed plane
     - message
   * - Replay
     - a take that passes the state, sequence number and destination checks
       replays the allocation that its member was made from, and no older
       request of its destination is left to replay; while the ready set is
       complete it holds every issued request, and after the path failure
       every issued request of a destination outside the scope; no issued
       request left out of an incomplete set that holds a member is older than
       the floor; no candidate of the scope outside the set being sent is
       older than its first member; the flag port names at most one TID a
       cycle; a scope ends only when every issued request of its failed paths
       has been replayed
     - pipeline
   * - Deadlock
     - a state in which no rule can fire is an error; a rule that can fire
       only when everything is idle keeps finished states from counting
     - both

Running the models
------------------

``make model`` checks both models with ``FAULT`` at 0 and fails unless each
finishes with no error. ``make model-faults`` builds each mutation from the
same file and fails unless each mutation is caught. Both targets build in
``build/murphi/`` with 8 threads and stop a run after 300 s, which counts as
a failure. Rumur's deadlock detection is set to ``stuck``.

The runs below were made on 2026-12-24 on the models of this release with
``MURPHI_THREADS=4``, on a 15-core machine shared with testbench and
model-checking runs (load average 5 to 10). The single runs with
``RESTORES`` or ``SWAPS`` raised were made on earlier models and were not
repeated.

.. list-table:: Runs of the models
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - message model, ``make model``
     - 22,042,899
     - 119,417,340
     - 275 s
     - no error
   * - pipeline model, ``make model``
     - 41,837,286
     - 100,744,710
     - 293 s
     - no error
   * - message model of release 1.3 with ``RESTORES`` at 1, single run
     - 28,782,892
     - 162,683,394
     - 215 s, 8 threads
     - no error
   * - message model of release 1.1 with ``SWAPS`` at 2, single run
     - 65,336,901
     - 382,225,724
     - 685 s, 8 threads
     - no error

The state counts do not change between runs, and the time varies with the
load of the machine. The whole ``make model`` took 574 s, including the
generation and compilation of the two verifiers. With 4 threads both models
finish within 35 s of the limit, and a second ``make model`` run, beside
testbench runs, stopped the pipeline model at the limit; run alone again it
finished in 289 s with no error. The targets therefore keep 8 threads by
default.

The posted writes raised the message model from 20,937,176 states to
25.0 million when either write could be posted, which took 295 s with 4
threads. Only the first write may now be posted, which is the smallest case
of a plane change behind a posted write. The pipeline model's new invariant
adds no state.

The pipeline model of release 1.2 explored 34,397,316 states, in 154 s on
the same machine. A first version of the release 1.3 model was stopped at
the limit after 79,150,000 states. Most of the growth came from the stray,
which doubled every state after the failure. Strays now stop at the
failure, because a stray writes no table, and the fields that no later rule
reads are cleared: those of a free TID, and after the failure the
allocations left, the next sequence number and the floor. A version of
release 1.2 in which the whole plane or the path to either destination
could fail explored 66,657,732 states in 313 s, so the first failure is
still that of the path to destination 0.

Fault mutations
---------------

Each mutation removes one rule of the design, or one assumption that the
design makes of the planes. The scenarios below are the counterexamples
with the steps that the trace needed, written so that a testbench can
replay them on the chip pins. W1 and W2 are writes with response from the
host to one address of destination D, W1 first.

The state counts in the two tables below are those explored up to the error
in a run of ``make model-faults`` with 4 threads on the models of this
release, which took about 300 s in all. The search is parallel, so another run can stop
at a different count and print another trace of the same fault.

.. list-table:: Mutations of the message model
   :header-rows: 1

   * - FAULT
     - Rule or assumption removed
     - Caught as
     - States
   * - 1
     - window-bit rule at allocation
     - two live TIDs share a window bit
     - 15
   * - 2
     - counts from sending instead of allocation
     - write out of order
     - 12,814
   * - 3
     - replay clears the failed plane's queued flag
     - copy left queued on the failed plane
     - 837
   * - 4
     - quiet period after a core reset
     - host gets another request's response
     - 16,410
   * - 5
     - no plane delivers a response twice
     - host gets another request's response
     - 305,764
   * - 6
     - a failed path is silent
     - write out of order
     - 24,771
   * - 7
     - plane sets (counts alone, per plane)
     - deadlock
     - 4,092
   * - 8
     - byte 3 of host responses kept as received
     - remote node gets a TID it did not send
     - 4,231
   * - 9
     - plane sets (one current plane, taken when a request leaves)
     - deadlock
     - 41,102
   * - 10
     - a request that times out counts until its copies are back or drained
     - write out of order
     - 30,345
   * - 11
     - a path delivers no response behind a lost one
     - destination holds a value older than an answered write
     - 333,102
   * - 12
     - a path delivers no request behind a lost one
     - write out of order
     - 333,723
   * - 13
     - no TID given out while a descriptor of it is queued
     - write out of order
     - 5,268,061
   * - 14
     - failover takes the failed plane out of the plane sets
     - destination holds a value older than an answered write
     - 21,906
   * - 15
     - the packet after a posted write keeps its planes
     - write out of order
     - 11,885
   * - 16
     - a head older than the set being sent leaves once the scan has ended
     - deadlock
     - 286,882

.. list-table:: Mutations of the pipeline model
   :header-rows: 1

   * - FAULT
     - Rule removed
     - Caught as
     - States
   * - 1
     - all write forwarding
     - two live TIDs share a window bit
     - 1,718
   * - 2
     - bit mask and window forwarding (whole-window write-back)
     - two live TIDs share a window bit
     - 794
   * - 3
     - bit mask only (whole-window write-back, forwarding kept)
     - not caught, see below
     - 41,837,286
   * - 4
     - window forwarding, bit mask kept
     - two live TIDs share a window bit
     - 780
   * - 5
     - entry forwarding
     - second copy accepted
     - 1,759
   * - 6
     - address compare on window forwarding
     - not caught at three TIDs, see below
     - more than 55,630,000
   * - 7
     - a timeout or free takes its member out of the ready set
     - took a later allocation of the member's TID
     - 2,307,477
   * - 8
     - only a member that joins moves the floor
     - entry left out of the set older than the floor
     - 272,071
   * - 9
     - the set being sent is marked incomplete
     - complete set misses an issued entry
     - 12,209
   * - 10
     - a later path failure of the plane joins the running scope
     - scope ends with a request of a failed path not replayed
     - 10,505
   * - 11
     - a scope that grows drops the set being sent
     - replayed ahead of an older request of its destination
     - 18,062
   * - 12
     - the decision takes a copy for an owed entry as a late copy
     - second copy accepted
     - 13,016

FAULT 3 and FAULT 6 of the pipeline model are not part of
``make model-faults``, because they are not caught at this size. Both were
run once on the model of release 1.3 with 8 threads. FAULT 3 ran to the end
with no error in 211 s, with as many states as the design itself. FAULT 6
was stopped at the 300 s limit with no error found.

Counterexamples
~~~~~~~~~~~~~~~

Message model, FAULT 1. The host sends W1 and W2 to D with no response in
between. W1 gets TID 0 and W2 gets TID 2, which share window bit 0.

Message model, FAULT 2. The route of D is plane A. The host sends W1, which
waits in A's queue, uncounted. The route table swaps D to plane B, the
current count is zero, and W2 takes B as the current set at once. W2 leaves
on B before W1 leaves on A, and D applies W2 first.

Message model, FAULT 3. W1 waits in A's queue when path D/A fails over. The
replay sends W1 on B but leaves its queued flag on A set, and the replay
ends with the descriptor still live in A's queue, where a restored plane
would send it after later writes.

Message model, FAULT 4. W1 gets TID 2, A fails, and W1 is replayed on B and
applied. The core is reset before the response arrives. The host sends W2,
which gets TID 2 again, and the response of W1 is accepted as the response
of W2.

Message model, FAULT 5. W1 gets TID 1 and leaves on A. Plane A delivers its
response twice. The first copy is accepted, the host gets it, and TID 1 is
freed because its only copy is back. W2 gets TID 1, and the second copy of
W1's response is accepted as the response of W2.

Message model, FAULT 6. The route is B. W1 and W2 are allocated, W1 leaves
on B and W2 stays in B's queue. W1 times out with its copy still in plane B.
Path D/B fails over, W2 is replayed on A and applied, and plane B, which has
not gone silent, then delivers W1.

Message model, FAULT 7. The route of D is swapped to B, and W1 and W2 wait
in B's queue. Path D/B fails over. With counts alone the replay of W1 on A
waits for the count of W2 on B, W2 waits behind W1 in the replay, and no rule
can fire. The trace spends the core reset and the remote read first, so that
no rule of the environment is left either. An earlier run of the same mutation printed a write out of order
instead: W1 waited in A's queue, the route swapped D to B, W2 was allocated
on B, and after path D/B failed over nothing held the replay of W2 on A,
which left ahead of W1.

Message model, FAULT 8. D sends a remote read with TID 7 on plane A, and A
then fails. The host answers the read, and the response leaves on B with the
part's own TID in byte 3.

Message model, FAULT 9. W1 and W2 wait in A's queue, the route swaps D to B,
and path D/A fails over. With one current plane, A, each replay on B waits
for the other request's count on A, and no rule can fire. An earlier run of
the same mutation printed a write out of order instead: the replay of W2
left on the current plane A ahead of W1.

Message model, FAULT 10. W1 leaves on A and times out with its copy still in
the plane, which ends its count. The route swaps D to B, W2 takes B as the
current set at once and leaves, and D applies W2 before W1.

Message model, FAULT 11. W1 and W2 leave on A and are applied. Plane A drops
W1's response but delivers W2's, and the host sees W2 answered. Path D/A
fails over, and the replay of the unanswered W1 on B takes D back to W1.

Message model, FAULT 12. The route is both planes. Plane B drops W1 but
delivers W2, and W1's copy on A reaches D after W2. D has not applied W1
before, so this is not a second copy that it may drop.

Message model, FAULT 13. D's remote read is answered by the host, and the
answer is queued on A with TID 0 when A fails. The replay sends the answer
on B and frees TID 0, but its cancelled descriptor stays in A's queue. A is
restored, W1 gets TID 1 and W2 gets TID 0, both on A. The old descriptor of
TID 0 is now at the head with a live queued flag, so W2 leaves first.

Message model, FAULT 14. The route is B. W1 waits in B's queue when B fails,
and it is replayed on A. B is restored while W1 is still unanswered. W2,
routed to B, matches the current set {B}, which still names the restored
plane, and leaves on B at once. D applies W2 and then W1, after the host has
seen W2 answered. An earlier run found the same with both planes in the
route: W2 matched the current set {A, B} after A was restored and left on A
ahead of W1's copy on B.

Message model, FAULT 15. The route of D is plane A. The host sends W1 as a
posted write, which leaves on A and is freed, so the current count is zero.
The route swaps D to B, and W2 takes B as the current set at once, leaves on
B and is applied while W1 is still in plane A, which delivers it after W2.
This is the case of a slow plane A and a fast plane B: W1 has been sent but
has not arrived.

Message model, FAULT 16. The route of D is plane A, and W1 waits in A's
queue. The route swaps D to B, and W2 starts the pending set {B}. Path D/B
fails over, and W2, the first member of the set being sent, is offered to A,
where the ordering rule holds it until W1 is answered. W1 is A's queue head
in the scope, and under the old rule it waits until the set being sent has
gone. No rule can fire. The trace spends the core reset and the remote read
first.

Pipeline model, FAULT 1 and FAULT 4. Allocations of TID 0 and TID 2 to D
enter in two consecutive cycles. Both read bit 0 of D's window as idle and
both set it.

Pipeline model, FAULT 2. Allocations of TID 1 and TID 2 to D enter two
cycles apart, so the second reads the window before the first has written
it. Each writes back its own copy of the whole window, and the second write
clears bit 1 under live TID 1. A later first copy for TID 1 would be dropped
as a stray. The run of models-02 stopped earlier, at two allocations to D a
cycle apart that both took bit 0, as under FAULT 1.

Pipeline model, FAULT 5. TID 0 is allocated to D on both planes. Its A copy
and its B copy are decided in consecutive cycles. The B decision reads the
entry before the A decision has written it, and both copies are accepted.

Pipeline model, FAULT 7. TID 1 is allocated to D0 and joins the ready set.
Its request times out, and its member stays. TID 0 is allocated to D0 and
joins behind it. Both copies of TID 1 come back late and its entry is freed,
and TID 1 is allocated to D0 again with the sequence number of its old
member, which has wrapped, and stays out of the full set. The path to D0
fails, and the take of TID 1's old member finds an issued entry with its
number and destination, so it replays the new allocation in the old one's
place.

Pipeline model, FAULT 8. TID 0 and TID 1 are allocated to D0 and join the
ready set. TID 2 is allocated to D1, finds the top place taken and stays
out, and the floor takes its number. TID 0 is answered and freed and is
allocated to D0 again, and the floor takes that number too. TID 2 is now
older than the floor while TID 1 is still in the set. A surviving-plane
head to D1 issued between TID 2 and the second TID 0 would pass the head
rule ahead of TID 2, which only the scan finds.

Pipeline model, FAULT 9. TID 0 is allocated to D1 and joins the ready set.
The path to D0 fails, and the set keeps its complete mark. TID 0 lies outside
the scope and is dropped when it comes first, so the set is marked complete
without an issued entry of its plane. It would not be refilled after the
scope, and a later failure would take it as complete.

Pipeline model, FAULT 10. TID 1 is allocated to D1 and joins the ready set.
The path to D0 fails, and then the path to D1, which stays out of the
running scope. TID 1 is dropped as outside the scope when it comes first,
the scan finds nothing of D0, and the scope ends with TID 1's request to a
failed path never replayed. In release 1.2 such a failure waited behind the
running scope, which the model does not hold, and the harm at the pins was
the wait of design review row H5.

Pipeline model, FAULT 11. TID 1 and then TID 0 are allocated to D1 and join
the ready set. The path to D0 fails, and TID 1 is dropped as outside the
scope. The path to D1 then fails and joins the scope, but the set is kept,
so TID 0 is taken while the older TID 1 of the same destination is left to
the scan. This is the case of design review row H2 with two places.

Pipeline model, FAULT 12. TID 0 is allocated to D0 and joins the ready set.
Its request times out while another error response waits, so its entry
stays issued and owes its error response. Its A copy then comes back, and
the decision accepts it as a first copy, so the host would get both the
error response and the plane's response.

Whole-window write-back with forwarding kept (FAULT 3) was checked to the
end with no error: when every write reaches every registered copy, each
copy is current and writing it back whole changes nothing. The bit mask is
still kept, because a missed forward then corrupts only the bit written.
A missing address compare on window forwarding (FAULT 6) needs three TIDs on
one window bit to show. A run of that mutation with five TIDs, on the model
as it was before the ready set was added, caught it in 37 s (3,715,839
states, 4 threads): TID 0 live to D1 and TID 2 live to D0 use
bit 0 of their windows; TID 0 is freed, the clear of D1's bit 0 is forwarded
into an allocation for D0, and TID 4 is allocated to D0 on bit 0 beside
TID 2.

A mutation that compares the flag port's TID with the places as they stood
before a hole closes ran to the end with no error, in a single run on an
earlier version of the release 1.2 pipeline model (45,523,892 states,
267 s). With two places a member can only move into the first place, where
the free of its entry still meets it, so a compare missed on a moving member
does not show at this size. The mutation is not kept in the model.

Rules for the specification
---------------------------

The models pass with the following rules, each of which the specification
states. Each rule or assumption that has a mutation above is needed.

Allocation and free:

#. A TID is allocated only when it is free and its window bit for the
   destination is idle (FAULT 1).
#. An answered entry is freed when it has been delivered to the host, no
   copy is queued, and every copy that was sent is back or has drained.
   This needs planes that never deliver a response twice (FAULT 5).
#. The entry of a remote request takes no window bit, and a response naming
   it is a stray. Host responses to remote requests keep byte 3 (FAULT 8).
#. After a core reset the ports stay closed for a quiet period longer than
   the planes' longest round trip (FAULT 4).

Ordering:

#. A request counts from allocation (FAULT 2) until its first good response.
   A request that times out counts until no copy of it is queued and every
   copy that was sent is back or has drained (FAULT 10), whether or not its
   error response has been written or delivered.
#. Requests to a destination are ordered by plane sets: a current set, at
   most one pending set that every new request joins while it exists, and a
   set bit in each entry. A request of the pending set leaves only when the
   current count is zero (FAULT 7 and FAULT 9 replace this by per-plane
   counts and by one current plane).
#. A posted write stops counting once its copies have been sent or
   cancelled, which says nothing of its arrival. A write whose plane set
   adds a plane to the current set, while no set is pending, therefore joins
   the current set when the newest write before it was posted, may still be
   on its way, and no plane of the current set has failed (FAULT 15). The
   move waits for a write with response, whose answer shows that the posted
   one has arrived, or for the drain timeout after the posted write's send.
#. The second copy of a redundant write may reach the destination behind a
   later write, and the destination drops it. Holding each copy for the
   other plane's copy of the previous request is not done.
#. A timeout cancels the unsent copies of a request only when none of its
   copies has left. The other copy of a redundant request whose first copy
   has left is still sent, because it holds the request's place.
#. The reset value of the current set is free, because no request is counted
   after a reset.

Failover and replay:

#. A path failure of the plane being replayed joins the running scope,
   however many have joined before (pipeline FAULT 10). The set being sent
   is then dropped, but for a member whose take has started, and the scan
   starts again (pipeline FAULT 11).
#. A failover replays every unanswered request of the failed path with no
   copy on the surviving plane, sent or only queued, in issue order, and
   the host responses still queued there. Taking an entry clears its queued
   flag on the failed plane (FAULT 3), and a redundant request loses only its
   copy there. A failed path sends nothing.
#. A replay obeys the ordering rule like a queue head. While replay is
   pending, a queue head of the destination leaves only when it is older
   than every request left to replay. The engine knows this once its scan
   has ended, and does not wait for the set being sent to go, because that
   set's first member can wait for a copy queued behind the head (FAULT 16).
#. The failover takes the failed plane out of the destination's current and
   pending sets, so that after a restore a new request routed to the
   restored plane waits for the replayed ones (FAULT 14). A restore takes
   effect only once the replay is done.
#. A TID is not given out while a descriptor of it is left in either queue,
   cancelled or not (FAULT 13).
#. Order and data across a failover rest on the planes: a failed path is
   silent after the failover until it is restored (FAULT 6), a path that
   loses a packet for a destination delivers no later one in that direction
   (FAULT 11 and FAULT 12), and no path delivers a packet twice.

Ready sets:

#. A member of a ready set leaves it at its answer, at its timeout and at the
   free of its entry (FAULT 7). Each of these names the TID on the tracker's
   flag port, one TID a cycle, and the TID is compared with every member in
   the next cycle. The take checks the entry's state, kind, plane set,
   destination and issue sequence number, so a member that is still stale is
   passed over.
#. A packet joins at the top place only while the set is complete, and one
   that finds the top place taken leaves the set incomplete. A place left
   empty closes by one place a cycle.
#. The floor of the head rule is read from the top place of a full set,
   which holds the newest member that joined. A packet that stays out of the
   set never moves it (FAULT 8).
#. A ready set that becomes the set being sent is marked incomplete, because
   members outside the scope are dropped from it (FAULT 9).

Response pipeline:

#. Each tracker entry write is forwarded into the registered entry of every
   op of the same TID one or two cycles behind, and each window bit write
   into the registered window of every op of the same destination one or
   two cycles behind, allocations included. The forward must compare the
   destination.
#. A memory read cannot share a cycle with a write to that memory. The
   write goes first and the read enters one cycle later.
#. A request that times out while another error response waits stays
   issued with the kind of a timed-out request, and owes its error
   response. The decision takes its copies as late copies (pipeline
   FAULT 12), and the take and the scan pass it over.

The first round of the message model replayed only requests that had never
left, and only after every copy sent on the failed path had been answered or
had drained, because a failed path could still deliver. The requirements ask
for the replay of every unanswered request, so the design now assumes a
silent failed path instead, and FAULT 6 shows what that assumption buys.

What the models leave out
-------------------------

The message model has one destination and one address, so it does not check
strays from another destination, the per-destination limit of 64 live
requests against the 256 of the part, or ordering between destinations.
Reads are not modelled apart from the remote read, because a write with
response exercises the same tracker path and adds the order check. Probes,
miss counting, the probe overdue rule and the timeout counted as a miss are
left out: the failover is a free choice of the environment, which covers any
outcome of the health monitor. For the same reason release 1.4's rule that no
probe sweep starts while the receive ports are closed (design review row K1)
lies outside both models, and they were not run again for it: a failure that
probes in the quiet period would have caused is one of the environment's free
choices, and neither model has probes or the ports' opening to state the rule
on. Release 1.5's clock gates lie outside both models too, and they were not
run again for them: every register behind a gate holds in every cycle exactly
the value that it held before (the gated units were proved equal to release
1.4's RTL, run gating-01), so no state, message or order of the protocol
changes, and the models have no clocks to gate. Release 1.6 changes the
layout's clock structure, the timing of ``scan_en`` in the test modes and the
form of the host merge's refusal count, which was proved equal to release 1.5's
(run function-01), so it lies outside both models as well and they were not run
again for it. A second failover, a restore before the
replay is done, a plane failed by command (which is not silent),
cut-through, a posted write after a write with response,
error responses other than refusal, the timeout of a request that has not
left, the 16-entry remote queue, the staging buffers, the replay engine's
sets, floor and flag port, the ``N_REPLAY_DESC`` limit and the overlap of the
replay scan with the send are not modelled.
Cut-through follows the same ordering rule as a queue head and adds no
state.

The message model cannot show the stall of design review row H9, in which
the ageing visit waited behind an error response whose copy was held in a
queue behind a head of another destination, because it has one destination
and its ageing never stops. The tracker's order of events and the sent
events kept by each egress queue (design review row H10) are outside both
models: the message model has no cycles, and the pipeline model has no
posted packets and no egress queues.

The pipeline model sends every request on both planes and leaves out the
ageing path, which frees an entry through the same write as the last copy,
apart from the write of an owed error response. Its set belongs to one
plane, has two places and treats every issued request as a candidate, so
posted packets, host responses, the queued-flag clears and cancels on the
flag port, the cancel of a redundant request's failed copy and the cancel of
a timed-out request's copy by the scan are left out. The replayed copy is
not sent again, and its entry only changes plane set. The scan is done at
once in the cycle in which the set being sent has gone, so the building set,
its sort and its dead members are left out, with the refill during an
ageing pass, the parked replay, the head rule itself (only its floor is
checked), the comparison of sequence numbers as 11-bit differences and
timeouts of entries outside the set. A take lasts one cycle, so the hold of
the first member while a longer take runs, and a scope that grows during a
take, are not checked. The model has four allocations, against five before
the ready set was added, and the path to destination 0 fails first, to stay
under five minutes. No allocation or stray starts after that failure, and a
failure after the scope has ended, which starts a scope of its own, is not
modelled. The model has one timeout, so the rule that one error response
waits at a time is left to a free choice at that timeout. It does not model
timing beyond the cycle count, and it lets a response arrive in the first
cycle after its allocation has written, which is earlier than the wire
allows.

The message model has one destination, so the circular wait that it finds
without the head rule of a finished scan runs through one destination, where
the design's case runs through a head of another destination (replay bench
case ``replay_circular``). The set being sent, the building set and its
floor are not modelled: the model takes the engine's knowledge as complete
once the scan has ended, and the pipeline model checks only that no
candidate outside the set being sent is older than its first member. The
newest-posted bit that a dropped host packet sets is not modelled, and the
design's drain counter of posted packets, which is kept per plane, is
modelled by the posted writes left in the planes, which with one
destination is the same. A plane may hold a packet for any number of steps,
which covers any difference between the transit times of the planes.

The message model cancels the failed plane's queued copy of a redundant
packet at the failover itself. The design cancels it at the next ageing
visit of a timed-out request or posted packet, or at the take, so the
circular wait in which a member of the set being sent waits for a count that
only a later set's take would end cannot arise in the model, which has no
sets, and the models were not run again for that change. Two other ordering
rules lie outside the model as well: the time at which a dropped host packet
sets the newest-posted bit, since the bit is not modelled, and the single
plane of a host response that joins a pending set of both planes, which
needs a second route swap.

The message model is cut to one route swap, and to no restore, to run in
under five minutes. A second swap while the first is still waiting, and a
restore after a failover, are checked only by the single runs above.
