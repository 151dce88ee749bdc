sweeps-01: alignment sweeps for mutants 94 and 95
=================================================

Two catches of the mutant check rested on one alignment each. The refill run catches mutant 94 of
the replay engine (the building set's duplicate check held off at its three oldest places,
``replay_engine.sv`` line 388) only when a host read enters the tracker just after the ageing visit
has read the oldest held reads, which the visit then reads again. The fence scenario of the health
run catches mutant 95 of plane A's slot reader (``!load_generated`` held at 1 in ``next_fenced``,
``slot_reader.sv`` line 186, so that a probe is fenced like a host packet) only when path 0x20 fails
in the cycle in which plane A loads its probe. The runs refillsweep and fencesweep repeat each
scenario across its alignment.

The refill run fails plane A at slot 550, after a third refill pass, so its mutant shows only when
reads to 0x48 meet the oldest held reads in both the second and the third pass. Run alone from
power-up with start slots 385 to 425, the scenario caught the mutant at 397 only, and at 418 and
from 420 the unmutated RTL fails as well, because the last read delays the head. Fourteen scenarios
in a row with the failure at slot 550 and start slots 390 to 416 caught nothing. In refillsweep the read to 0x41 is answered near
slot 333, some 20 slots before the second pass starts, so the second pass completes the set, and
plane A fails at slot 460, where the mutant's third pass would run. One meeting in the second pass
is then enough. Eight scenarios follow one another with the reads starting at each slot of their
eight-slot spacing.

The cycle in which 0x20 fails is decided by the ageing visit, which scenarios in a row meet at
arbitrary phases, so fencesweep runs each scenario after a core reset and shifts its records by an
offset. Run alone after the setup from power-up with offsets 1 to 66, the scenario caught the mutant
at 55 only, and at offsets 37 and 42 the unmutated RTL fails too, because the write to 0x20 times out
where the model replays it. A map of the last write's payload (0 to 8 bytes) against the latency of
0x14 (36 to 66 slots) caught it in 1 of 279 runs, which is why the offset is swept and the rest of
the scenario is kept.

Results
-------

Both mutants were applied by hand to a copy of the RTL outside the repository (mutant 95 to plane
A's slot reader alone, through a parameter of the copy). On the unchanged runs they repeat the mutant
check's failure lines (head on B after 516 slots, probe at slot 240, 28 slots late). The mutant
check's own bench from the CI build, run with ``+signoff_mutant=94`` and ``95``, gave the same
verdicts on the new runs, and passed both with no mutant. Neither run catches the other's mutant.

.. list-table:: refillsweep, head on plane B after plane A's failure (bound 22 slots)
   :header-rows: 1

   * - Scenario
     - Reads to 0x48 from slot
     - RTL
     - Mutant 94
   * - 1
     - 338
     - 19
     - 19, not caught
   * - 2
     - 339
     - 19
     - 19, not caught
   * - 3
     - 340
     - 19
     - 19, not caught
   * - 4
     - 341
     - 19
     - 246, caught
   * - 5
     - 342
     - 19
     - 19, not caught
   * - 6
     - 343
     - 19
     - 19, not caught
   * - 7
     - 344
     - 19
     - 246, caught
   * - 8
     - 345
     - 19
     - 19, not caught

In both caught scenarios the visit read the second oldest held read twice in the second pass, the
building set took it twice and overflowed, and the pass ended with the set incomplete. The cycles
below run from the failure of 0x20 to plane A's load of the probe. They and the pass figures were
read from a copy of the RTL with prints added.

.. list-table:: fencesweep, probe to 0x20 on plane A (at most 4 slots after the last write)
   :header-rows: 1

   * - Scenario
     - Offset (slots)
     - Failure to load (cycles)
     - Mutant 95
   * - 1
     - 52
     - -19
     - not caught
   * - 2
     - 53
     - -35
     - not caught
   * - 3
     - 54
     - -27
     - not caught
   * - 4
     - 55
     - 0
     - caught, probe 29 slots late
   * - 5
     - 56
     - +9
     - not caught
   * - 6
     - 57
     - +13
     - not caught
   * - 7
     - 58
     - +17
     - not caught

::

    PASS  bench        16 of 16 items passed, 37 s
    PASS refillsweep (1.872020976 s)
    PASS fencesweep (3.482290487 s)
    11 passed, 0 failed

In the bench check (``--only bench -j 4``, load average 13 to 14) the eleven runs took 28.9 s
together, with refillsweep at 2.2 s and fencesweep at 4.7 s. The nine runs before this change took
20.8 s in the same check. ``make bench`` ran the two at 1.9 and 3.5 s. The fence sweep spends most of
its time in the quiet period after each reset.

Weaknesses and what was not run
-------------------------------

refillsweep catches in 2 of its 8 scenarios. Which of them catch depends on the phase at which each
scenario meets the ageing visit, and that phase is set by the scenarios before it. The unmutated RTL
passes the sweep only while the second pass completes the set before the failure. That pass starts
about 20 slots after the answer to 0x41 and ends about 30 slots before the failure, and a change that
moves the passes by more makes the unmutated RTL miss the head's bound, which the bench shows.
fencesweep catches at one offset and covers a failure that moves up to three slots either way.

The full mutant check, gate-level simulation (this build has no final netlist) and coverage were
not run with the new runs.
