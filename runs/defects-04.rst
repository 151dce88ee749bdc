Defects-04: an answer that ended a set after a request of it ended unsent
=========================================================================

A read of the ordering rule against the interface (section A swap and queued requests) found that
release 1.9 took an answer, or the drain of a sent request, that ended a destination's count as
proof that every packet of the set had arrived. An answer shows only what was sent ahead of the
answered request. Where a posted packet of the set was sent after the answered request, and the
request behind that posted packet timed out unsent, nothing showed the posted packet's arrival, and
a request moved to the other plane could reach the destination first.

The replay bench (``tests/replay/order_cases.svh``, run by ``make test``) holds the case in three
forms. Q, a read to 0x42, leaves on B, which loses it. R1, a read to 0x21, leaves on A, whose
transit to 0x21 is taken as 9,000 cycles forward and 4 back: the bench's plane models answer within
80 cycles, so the case holds R1's answer until A's round trip has passed and works out each packet's
arrival from its departure at the pins. W, a 16-byte plain write to 0x21, leaves on A after R1. A
swap moves 0x42 to A, where EW, a plain write to 0x42, starts a pending set and holds A's head until
Q has drained, and R2, a read to 0x21, queues behind EW. R1 times out with its copy out and R2 times
out unsent. A second swap moves 0x21 to B, and X, a read to 0x21, follows: after R2's timeout
(``answer_after_unsent``), after R1's late answer (``answer_after_unsent_late``), or before R2's
timeout as a pending set (``answer_after_unsent_pending``). REQUEST_TIMEOUT 8, DRAIN_TIMEOUT 60.

Run on release 1.9's RTL (commit d7fc4a2 with the case added, in a work tree), each form failed::

    r1 left A at cycle 20966 and its answer came back at 29971, w left A at 21250 and reaches 0x21 at 30250, x left B at 30066 and reaches it at 30070
    ERROR cycle 30067 answer_after_unsent: x reaches 0x21 at cycle 30070, before w at 30250
    ERROR cycle 30067 answer_after_unsent: x left B 95 cycles after r1's answer, not on B within 60 to 70 ticks
    ERROR cycle 30063 answer_after_unsent_late: x reaches 0x21 at cycle 30066, before w at 30250
    ERROR cycle 30063 answer_after_unsent_late: x did not keep plane A within the bound after r1's late answer
    ERROR cycle 30063 answer_after_unsent_pending: x reaches 0x21 at cycle 30066, before w at 30250
    ERROR cycle 30063 answer_after_unsent_pending: x left B 91 cycles after r1's answer, not on B within 60 to 70 ticks

The mend (specification, Ordering): the tracker tells the health monitor when a request's count ends
with no sent copy out, and such an end marks the current set, which then ends as one that ended
unanswered, whatever packet ends it. With no set pending the mark is bit 0 of the pending count
field while the current set counts; when a set starts pending it moves into the current count as
64 + the count. A request of a pending set that ends unsent sets bit 31. A pending set that becomes
current by its bound with nothing left to count also clears bit 31 in that access, since nothing of
it was sent.

After the mend, on main's work tree::

    answer_after_unsent:         x left B at 47154 and reaches it at 47158 (r1's answer at 29971)
    answer_after_unsent_late:    x left A at 38734 and reaches it at 47734
    answer_after_unsent_pending: x left B at 47162 and reaches it at 47166

W reaches 0x21 at 30250 in each. As a pending set X leaves B 17,183 and 17,191 cycles (67 ticks)
after R1's late answer, within DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks; after that answer and
within the bound it keeps plane A behind W.

A first form of the mend set bit 31 at every unsent end of the current set with no set pending.
It kept the read after the unsent request on plane A, where cases ``handover_other_traffic`` and
``handover_empty_pending`` expect it to move to B and wait for the bound, and both failed (``r2
did not leave on B, 877 cycles after w left A``). The mark replaced it. Setting bit 31 at a pending
member's unsent end then made ``handover_empty_pending`` fail with ``r3 left on B at cycle 43514,
against the route to A``: the hand-over at the bound and the next lookup fell in one access, where
the passed deadline was read from the entry as it was before the hand-over. The clearing of bit 31
in that access mends it. Both cases pass on release 1.9's RTL and after the mend.

All 53 replay cases pass after the mend. Regenerated from the reference model with the mark, the
chip-pin testbench's vectors are unchanged, and the model's tests pass.

The mark beside a pending set relies on a current count of at most 64 when a set starts pending,
which the assertion ``count_room_for_mark`` in ``rtl/health_monitor.sv`` checks in every simulation
with assertions on (the replay bench, the unit benches). Its bad case,
``tests/cases/health_mark_bound.sh``, runs a bounded model check of the health monitor alone from
reset, with the table's read data and the host inputs free, and passes only when the assertion
fails. Run by hand on 4f302c3's RTL, it failed at step 3 of 16: a host lookup in phase 1 and a
table word with a current count of 96 in phase 3. The script is not part of CI or ``make test``,
and the bound itself was not proved, since it rests on the host ingress, outside that model.
