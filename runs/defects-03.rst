Defects-03: four causes left in release 1.8
===========================================

Runs at the chip pins against the interface and the specification found four causes in release
1.8's RTL: a hand-over after an unanswered end held by unrelated posted traffic, a hand-over left
undone, a replay that still waited in a circle, and host packet ends written over behind replay
takes. Each has a case in the replay bench (``tests/replay/*_cases.svh``, run by ``make test``),
run on release 1.8's RTL, where it failed, and passing after the mend. The lines below are the
cases' own messages from the runs made while each mend was written, in the work tree of its branch.

.. list-table:: Causes, cases and mends
   :header-rows: 1
   :widths: 22 16 32 30

   * - Cause
     - Case
     - Before the mend
     - Mend
   * - After a set ended unanswered, the hand-over waited until the old planes had sent no posted packet for DRAIN_TIMEOUT ticks, so posted traffic to other destinations held it, and the other plane's queue behind it
     - ``handover_other_traffic``
     - ``r2 did not leave on B, 13865 cycles after w left A``; r2 and e got status 0x0001 while writes to 0x63 left every 1,000 cycles
     - the bound is fixed when the set ends, as a deadline of DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks kept in the count field that is free meanwhile, or the hand-over is made at once when the set's planes have sent no posted packet within DRAIN_TIMEOUT ticks
   * - The drain of a timed-out request whose error response had gone to the host was taken as an unanswered end, and a hand-over whose condition was met waited for an access, behind the next packet's own routing
     - ``handover_drain_answered``, ``handover_empty_pending``
     - ``h3 left on B at cycle 26798, against the route to A``, after h1's drain left the entry at current set A and pending set B with both counts 0; ``r3 left on B at cycle 43546, against the route to A``
     - the drain-time free of a delivered timed-out request sends the arrival bit; every access of a health entry applies a passed bound before anything else, and a visit of two destinations a tick applies passed bounds where no traffic comes
   * - A building set that overflowed with members that only cancel left no known floor, so no surviving-plane head could go and the replay waited in a circle
     - ``cancel_overflow``
     - ``replay pending on A 12999 cycles after the failover, STATUS 0355, B sent 1 reads to 0x52 and 0 to 0x51``
     - a member that only cancels never takes the building set's top place; the next one is left out and the set marked overflowed, and a finished scan always gives a known floor
   * - A host packet's end was written over by the next end while replay takes held the tracker
     - ``ingress_end_kept``
     - ``bad-crc request with host TID c9 was answered at cycle 30266``; six dropped requests were answered after ends waited up to 373 cycles
     - the end of a host packet goes first among the tracker's events; the host ingress keeps a second end and holds the next lookup while it, or a count being taken back, waits

After the mends: ``w left A at cycle 30798, r2 left B at 38970``; the entry of 0x19 after h1's drain
reads 0x40048600 (current set B, nothing pending) and h3 and r3 leave on A and are answered;
``replay on A ended 3399 cycles after the failover``; ``6 packet ends came among the replay's
takes, the longest wait of an end was 17 cycles``.

The report's third cause names the other circular-wait forms that the README listed as found by
reading. A scope that grows while a take is under way and the mailbox is empty now marks the
mailbox to be taken back once the entry is offered (found by reading; the window was not reached
at the pins, because path failures by probe came 276 cycles apart and a CONTROL write takes about
540 cycles to act).

The two other forms were then shown by cases and mended:

.. list-table:: The other circular-wait forms
   :header-rows: 1
   :widths: 22 16 32 30

   * - Form
     - Case
     - Before the mend
     - Mend
   * - A timed-out request whose plane set had become the failed plane alone kept its copy queued there, holding its destination's count until a take that waited for the set being sent
     - ``expired_failed_alone``
     - ``replay pending on A 14400 cycles after the failover, STATUS 0354, h sent 0 times on B``
     - the ageing visit cancels the failed-plane copy of every timed-out request that names a failed plane or path; a posted packet keeps the condition of a copy on each plane, since on the failed plane alone it is a replay candidate
   * - With the scope grown while one taken entry was offered and held and another parked, the held one could not be taken back and an older entry of the grown scope had no place
     - ``growth_places_full``
     - ``before the growth the mailbox holds TID 05 and the parked place another``, then ``replay pending on A 12000 cycles after path 0x52 failed, B sent o 0, h 0, m 0 times``
     - a member younger than the surviving plane's queue head is taken only while neither the offered nor the parked entry is younger than that head, and an older parked entry takes the mailbox from a held one; no register is added

After these mends the replay ends 4,800 cycles after the failover in ``expired_failed_alone`` and
1,200 cycles after the growth in ``growth_places_full``. A second parked place would not have
closed the second form, because each further growth can need one more; an entry older than the
surviving head cannot wait on that queue, since the head is the oldest packet queued there.

Main with all five branches merged (d2b46cf) passes the replay bench (50 cases), the unit
benches, the twelve runs of the locked chip-pin testbench (4.000 cycles a byte, 20 cycles of
latency), ``make xcheck`` and the model test (42 passed), each run once. The rules are stated in the
specification (Ordering, Ordering during a replay, Units and pipeline, Health and probes) and the
interface (A swap and queued requests, Rates and latency).

The health monitor gains 21 flops (a tick counter of 11 bits and the visit's 10) and the host
ingress two. The reference model bounds the kept planes of bit 31 by the destination's own last
posted send; the vectors that it generates are byte-equal to the locked ones, so no locked
chip-pin run changes. The Murphi model does not model the hand-over after a timeout, the building
set or its overflow, and was not changed.

Not done, and weaknesses seen while the mends were written:

- A set that an older request's answer ends, after a later posted member was sent, hands over at
  once while that posted packet may still be on its way. Found by reading; no case, not mended.
- A timed-out request whose late copies came back before the ageing visit marked it spent still
  ends without the arrival bit, so its hand-over waits the bound. No packet is misordered by it.
- Posted traffic to other destinations at the moment a set ends makes that set wait its own bound,
  at most DRAIN_TIMEOUT + 10 ticks, even when none of its own posted packets was sent then. The
  bound is up to 10 ticks coarser than DRAIN_TIMEOUT.
- No case fills the host ingress's second end place or holds a lookup, and the hold behind a count
  being taken back was argued, not run. No bound on an end's wait is proven. A host that cuts
  every packet short after its first bytes could take most of the tracker's event slots from
  replay takes while it lasts; no case shows it.
- A packet whose lookup is held behind two waiting ends or a count being taken back can start
  later than the interface's 28 cycles; the interface (Rates and latency) says so.
- The new take rule lets fewer takes overlap while the surviving queue holds older traffic; only the
  workload run measured it, and it still gives 4.000 cycles a byte. With the queue empty the engine
  compares against the last head sent, which by the argument above can only refuse more takes.
  The timed-out copy on the failed plane alone is shown with plane B failed by command, not by a
  path failure. Neither form is in the Murphi model.
