Defects-02: three faults left by release 1.7's mends
====================================================

Runs at the chip pins against the interface and the specification found three faults in release
1.7's RTL. Each has cases in the replay bench (``tests/replay/*_cases.svh``, run by ``make test``),
which were run on release 1.7's RTL and failed there, and pass after the mend. The lines below are
the cases' own messages, from the runs made while each mend was written, in the work tree of its
branch.

.. list-table:: Faults, cases and mends
   :header-rows: 1
   :widths: 22 16 32 30

   * - Fault
     - Case
     - Before the mend
     - Mend
   * - A read moved by a swap overtook an earlier posted write when a request between them timed out
     - ``timeout_after_posted``, ``timeout_pending_posted``, ``timeout_take_over``
     - ``the packet after r1 reaches 0x21 at cycle 29554, before w at 32490``, and the same in the other two cases (29,598 against 32,514 and 29,538 against 32,466)
     - the pending set becomes current at once only when the count ends by an answer, by the drain of a sent request, or within the current set; any other end waits for the old planes' posted-packet timers, and with nothing pending sets bit 31
   * - A replay waited in a circle when the building set kept members older than the set being sent
     - ``replay_older_kept`` (first and second failover of A), ``redundant_head_wait``, ``redundant_head_take``
     - ``round 0: replay pending on A 12000 cycles after the failover, STATUS 0355, B sent 1 reads to 0x52``; the other two end the same way
     - an entry with a copy on each plane joins the building set only to cancel its failed-plane copy, like a timed-out request; such members and ended ones are left out of the floor and never hold a head (16 flags over the set being sent)
   * - A probe loaded when its plane failed was dropped or cut, but counted as sent and as a miss
     - ``probe_loaded_fail``
     - ``counter 0x17 reads 428, but 406 probes left whole``; 0x18 read 195 against 173 whole probes on B; 18 probes cut with an inverted CRC
     - the slot reader drops or cuts only packets read from the replay store at a plane failure, so a loaded probe leaves whole

After the mend, ``probe_loaded_fail`` sees 195 whole probes on B and none cut, with 0x17 at 428 and
0x18 at 195. The earlier case ``probe_plane_fail`` bounded the last probe on B at 40 cycles after
the failure; a probe under way and one loaded behind it now both leave, so its bound is one packet
(32 cycles) longer.

The merged RTL passes the replay bench (43 cases), the unit benches, the twelve runs of the locked
chip-pin testbench, ``make xcheck`` and the model test (42 passed), each run once on main after
the three merges. The rules are stated in the specification (Ordering, Ordering during a replay,
Path and plane failure) and the interface (A swap and queued requests, A probe and traffic).

Not done, and weaknesses seen while the mends were written:

- The hand-over that waits for the posted-packet timers waits until the old set's planes have sent
  no posted packet for DRAIN_TIMEOUT ticks, so busy posted traffic to other destinations on those
  planes defers it for as long as it lasts. A timer started at the end of the set would bound it.
- The drain of a timed-out request counts as its arrival only when the tracker entry's copy count
  is not zero; that the count holds only sent copies was not checked.
- The reference model and the message model do not follow the new hand-over rule or the new replay
  floor; neither was changed, and the generated vectors are unchanged.
- No case reaches the second form of the circular wait (a posted packet queued on B behind the head
  holds the destination's count at a later failover), and no random stream was run. Three further
  forms were found by reading and not shown: a building set that overflows with cancelling members
  alone, a timed-out request on the failed plane alone whose queued copy holds the count of a member
  of the set being sent, and a scope that grows while a member is being taken.
- Counter 0x19 counts a replayed packet when the surviving plane's queue takes it, so a replay that
  the surviving plane then drops or cuts at its own failure is still counted.
- Plane A's sweep probes destinations routed to B alone, and the specification does not say whether
  it should.
