sweeps-03: refillsweep, fencesweep and sentevents in one run
============================================================

The sign-off bench takes at most twelve runs, and release 1.3 used all of them, with sentevents run
only by ``make test``. Release 1.4 adds quietprobe (quietprobe-01), so the three runs that are not
locked are merged into one run, sweeps. Its twelve runs are workload, resets, duplicates, ordering,
health, errors, registers, staging, refill, failover, sweeps and quietprobe. refillsweep.hex,
fencesweep.hex and sentevents.hex stay as they are for release 1.3.

The merged run
--------------

The run keeps every scenario and alignment of the three runs in this order:

1. The refill setup and the eight refill scenarios, from the power-up reset as in refillsweep, with
   reads to 0x48 from start slots 338 to 345. The records are those of refillsweep line for line, so
   each scenario meets the ageing visit at the same phase.
2. The seven fence scenarios at offsets 52 to 58, each after a core reset and its setup. In
   fencesweep the first ran after the power-up reset, and here it runs after a core reset like the
   other six.
3. A core reset, the setup of sentevents and its scenarios held4 and held24. The generator places
   the failing register write from a trial of each scenario on a copy of the model, as before. After
   the setup the first read waits 16 slots, because the bench does not track a request that starts
   within 8 cycles of the opening after a core reset, and the response to it was then reported as
   having no request.

Results
-------

The mutants were applied by hand to copies of release 1.3's RTL with the release 1.4 change, as in
sweeps-02 (mutant 94 at ``replay_engine.sv`` line 386 with the match of the first three places of the
building set stuck at 0, and mutant 95 at ``slot_reader.sv`` line 186 through a parameter that plane
A's egress queue sets). Release 1.2's RTL was taken from f634c8d.

======================================  ====================================  ===================================
Check                                   separate runs                         sweeps
======================================  ====================================  ===================================
mutant 94                               refillsweep fails, head on B 246      fails, the same two lines
                                        slots after the failure at slots
                                        8558 and 12069 (start slots 341
                                        and 344)
mutant 95                               fencesweep fails, probe to 0x20 29    fails at offset 55, probe 29 slots
                                        slots late at offset 55               late
release 1.2's RTL                       sentevents stops in held4 by          stops in held4 by
                                        ``sent_release_not_lost``             ``sent_release_not_lost``, with no
                                                                              bench error before it
two or more sent events waiting on B    150 cycles in 14 stretches, peak 2    150 cycles in 14 stretches, peak 2
simulated cycles                        54,420 + 129,504 + 34,588             217,496
wall time, one pass on release 1.3      1.16 + 2.76 + 0.62 s                  3.80 s
======================================  ====================================  ===================================

::

    BENCH ERROR 256759000 ns slot 8558 refill: plane B first sent 1046010025003677 246 slots after the other plane failed, expected at most 22
    BENCH ERROR 362089000 ns slot 12069 refill: plane B first sent 1046010025004c2a 246 slots after the other plane failed, expected at most 22
    BENCH ERROR 956734000 ns slot 31891 fence: probe to 20 on plane A at slot 296, 29 slots after 381401000c1100341411c33c2499c7a0 had ended there, expected at most 4
    [1516279000] %Error: egress_queue.sv:634: Assertion failed in prospero_tb.dut.u_core.u_b_egress.sent_release_not_lost: 'assert' failed.

The count of waiting sent events came from a copy of the patched RTL with a counter on each egress
queue, which saw none on plane A. The mutant check's own bench from run-21 (release 1.3's RTL), run
with ``+signoff_mutant=94`` and ``95`` on sweeps, gave the same failing lines, and passed with no
mutant. The run passes in the simulator (``make bench-sim``) with the same scenario lines.

In two passes of ``make bench`` one after the other, at a load average of about 11, the twelve runs of
release 1.3 took 16.3 s on release 1.3's RTL (refillsweep 0.9 s, fencesweep 2.2 s), and the twelve
runs of release 1.4 took 19.0 s on the patched copy (sweeps 4.2 s, quietprobe 1.5 s). With design.json
listing the new twelve, the bench check (``--only design,bench``) on the patched copy passed in 21 s
with ``rtl_simulation_s`` 14.9 s, against the 40 s that sign-off allows. The run's 217,496 cycles stay
under the bench's watchdog of 400,000.

Weaknesses and what was not run
-------------------------------

The catches rest on the alignments of sweeps-01 and sweeps-02, one of eight start slots for each catch
of mutant 94 and one of seven offsets for mutant 95. The failure-to-load cycles of the fence scenarios
were not measured again with prints, only the verdicts and lines. The full mutant check, coverage and
gate-level simulation were not run with the merged run.
