sweeps-02: alignment sweeps for mutants 94 and 95 on release 1.3's RTL
=======================================================================

The refillsweep and fencesweep runs repeat the refill scenario and the fence scenario across the
alignments at which the mutant check catches mutant 94 of the replay engine and mutant 95 of plane A's
slot reader. They were measured on release 1.2's RTL (sweeps-01). Release 1.3's failover fixes
(b6189f9) changed the replay engine's scope map, the request tracker's owed error responses and event
order, the egress queues' sent-event queue and the health monitor's path updates. Any of these can move
the phase of the ageing visit against the scenarios, so the sweeps were run again on this RTL.

In this RTL's draw of the mutant check, mutant 94 stands at ``replay_engine.sv`` line 386 (line 388 in
release 1.2). The condition that adds a match of the building set is stuck at 0 on the term that joins
the first three places, so the duplicate check misses the three oldest places, as before. Mutant 95
stays at ``slot_reader.sv`` line 186 (``!load_generated`` held at 1 in ``next_fenced``), in plane A's
reader only. The check catches 94 in the refill run and 95 in the health run.

Results
-------

Both mutants were applied by hand to copies of the current RTL outside the repository, in the same form
as the copies of sweeps-01 (mutant 95 through a parameter of the copy that plane A's egress queue sets).
Both catches stay at the alignments of release 1.2, and no catch is lost.

.. list-table:: refillsweep, head on plane B after plane A's failure in slots (bound 22)
   :header-rows: 1

   * - Scenario
     - Reads to 0x48 from slot
     - RTL 1.2
     - Mutant 94 on 1.2
     - RTL 1.3
     - Mutant 94 on 1.3
   * - 1
     - 338
     - 19
     - 19, not caught
     - 19
     - 19, not caught
   * - 2
     - 339
     - 19
     - 19, not caught
     - 19
     - 19, not caught
   * - 3
     - 340
     - 19
     - 19, not caught
     - 19
     - 19, not caught
   * - 4
     - 341
     - 19
     - 246, caught
     - 19
     - 246, caught
   * - 5
     - 342
     - 19
     - 19, not caught
     - 19
     - 19, not caught
   * - 6
     - 343
     - 19
     - 19, not caught
     - 19
     - 19, not caught
   * - 7
     - 344
     - 19
     - 246, caught
     - 19
     - 246, caught
   * - 8
     - 345
     - 19
     - 19, not caught
     - 19
     - 19, not caught

The cycles in the table below run from the failure of 0x20 to plane A's load of the probe, read from a
copy of the mutated RTL with prints added.

.. list-table:: fencesweep, probe to 0x20 on plane A (at most 4 slots after the last write)
   :header-rows: 1

   * - Scenario
     - Offset (slots)
     - Failure to load on 1.2 (cycles)
     - Mutant 95 on 1.2
     - Failure to load on 1.3 (cycles)
     - Mutant 95 on 1.3
   * - 1
     - 52
     - -19
     - not caught
     - -19
     - not caught
   * - 2
     - 53
     - -35
     - not caught
     - -35
     - not caught
   * - 3
     - 54
     - -27
     - not caught
     - -27
     - not caught
   * - 4
     - 55
     - 0
     - caught, probe 29 slots late
     - 0
     - caught, probe 29 slots late
   * - 5
     - 56
     - +9
     - not caught
     - +9
     - not caught
   * - 6
     - 57
     - +13
     - not caught
     - +13
     - not caught
   * - 7
     - 58
     - +17
     - not caught
     - +17
     - not caught

::

    BENCH ERROR 256759000 ns slot 8558 refill: plane B first sent 1046010025003677 246 slots after the other plane failed, expected at most 22
    BENCH ERROR 362089000 ns slot 12069 refill: plane B first sent 1046010025004c2a 246 slots after the other plane failed, expected at most 22
    BENCH ERROR 553144000 ns slot 18438 fence: probe to 20 on plane A at slot 296, 29 slots after 381401000c11002c1411c33c34993538 had ended there, expected at most 4

The logs of both runs on the unmutated RTL and on each mutant match those of sweeps-01 line for line,
and so do the prints of the replay engine (3,517 lines in refillsweep) and of the slot reader, with
the same times. A further copy of the unmutated RTL with prints on the new logic shows why. In neither
run does an egress queue hold two sent events, an error response wait for a queued copy, or an error
response stay owed. Plane A fails as a whole in refillsweep, and fencesweep fails two paths, which the
scope of four places in release 1.2 also held. The changed logic therefore takes release 1.2's
branches in both runs, and the ageing visit keeps its phase. No change of either window is proposed.

What was run
------------

The chip bench was built on the RTL and on each mutated copy, and refillsweep and fencesweep were run
against each, with refill and health beside them. On those two runs the mutants repeat the mutant
check's failure lines (head on B after 516 slots, probe at slot 240, 28 slots late). Neither sweep
catches the other's mutant. The simulator gave the same verdicts and the same scenario lines for all
six runs of the two sweeps. The mutant check's own bench from the latest report, run with
``+signoff_mutant=94``, ``95`` and no mutant, gave the same verdicts and error lines on both sweeps.

::

    PASS refillsweep (1.361322475 s)
    PASS fencesweep (3.196268386 s)
    PASS failover (1.234937284 s)
    12 passed, 0 failed
    PASS  bench        17 of 17 items passed, 34 s

``make bench`` ran the twelve runs in 23.1 s, and the bench check (``--only bench``) passed. The full
mutant check, coverage and gate-level simulation were not run. The runs alone of sweeps-01 (start
slots 385 to 425, offsets 1 to 66, and the map of payload against latency) were not repeated, so no
alignment outside the two windows was tried on this RTL.

Weaknesses
----------

refillsweep still catches mutant 94 in 2 of its 8 scenarios, and fencesweep catches mutant 95 at one
offset of 7. The mutant check itself catches each at a single alignment too (the refill run's start
slot 397 and the fence scenario of the health run), so the sweeps remain the second catch for both.
The alignments held because release 1.3's new logic stays idle in both runs, which also means that
neither run exercises it. A later change of the RTL or of the setup that acts in these scenarios can
still move the phase, and only a new run of both sweeps will show it.
