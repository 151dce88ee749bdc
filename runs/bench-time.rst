bench-time: run time of the seven sign-off bench runs
=====================================================

The seven runs of the sign-off bench took 40.0 s together in run-16 (ordering alone 13.7 s), against
sign-off's budget of 40 s, and gate-level simulation and the mutant check repeat them many times.
They were measured on the bench as sign-off builds it (its Verilator command, ``-O1``), before any
change at 3b7aa74 and after the last change at 6958092, one run at a time from the worktree root.

Cause
-----

A profile of the ordering run (``perf record`` on the bench binary) put about 30% of the CPU time in
``malloc``, ``free`` and the constructor and destructor of ``std::deque<unsigned char>``. The
simulator inlines every task that the per-slot ``always`` blocks call, and declares their locals at
the top of the block, so each by-value byte-queue argument (``kind_of``, ``text``, ``same_body``,
``crc_ok`` and others) became a queue that was built and freed at every clock edge, whether or not
the slot called the task. The port monitor's block declared 72 such queues and the board driver's 17.

Simulated time went mostly to waiting. Every run waited 16,662 cycles after the power-up reset for
the ports to open before its first SPI frame, although SPI frames are taken from cycle 258, and each
SPI frame is 560 cycles. Each check then waited 64 slots for late packets, and the edge scenario of
the resets run repeated its reset and read 16 times.

Changes
-------

* Byte queues are passed by reference (``const ref``) or inside their packet. The runs print the same
  lines as before.
* The vectors start when the power-up reset ends, so that the setup's SPI frames overlap the quiet
  period. The model starts with a core reset, so the setup check waits for the ports. CONTROL bit 0
  is written only once the ports are open, because the part sends probes in the quiet period, where
  their answers are discarded and count as misses, and the model sends none there. With probes on
  in the quiet period the health and workload runs failed. The registers run reads the reset values
  and writes and reads back its registers in the quiet period, where STATUS reads 0x0240, and reads
  STATUS with ready once the ports are open. The workload run keeps its setup after the opening.
* A check waits 64 slots for late packets only at the end of a run, and in the health and workload
  runs, where the check record asks for it. Elsewhere a late or extra packet reaches the next
  scenario's check as an unexpected packet.
* The edge scenario reads ID at 8 offsets (252 to 259 cycles) around the end of the sweep instead of
  16, and the setup after the scanout scenario's reset overlaps its quiet period.

Results
-------

Simulated time is counted in cycles of 7.5 ns to the run's end. Wall time is Verilator's own figure,
from two sequential passes of each bench.

.. list-table:: Simulated and wall time per run (wall time of pass 1 / pass 2)
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Wall before (s)
     - Wall after (s)
   * - workload
     - 50,908
     - 50,900
     - 3.36 / 2.90
     - 1.83 / 1.75
   * - resets
     - 85,172
     - 73,188
     - 4.53 / 4.61
     - 2.20 / 2.69
   * - duplicates
     - 62,180
     - 52,692
     - 3.00 / 3.39
     - 1.91 / 1.68
   * - ordering
     - 191,536
     - 165,920
     - 9.86 / 10.43
     - 5.04 / 5.77
   * - health
     - 77,404
     - 77,388
     - 3.67 / 4.08
     - 2.61 / 3.11
   * - errors
     - 132,892
     - 117,428
     - 7.15 / 6.52
     - 4.48 / 4.37
   * - registers
     - 52,876
     - 33,308
     - 2.58 / 2.90
     - 1.06 / 1.19
   * - total
     - 652,968
     - 570,824
     - 34.1 / 34.8
     - 19.1 / 20.5

The passes ran before and after in turn on the shared 15-core machine, with one-minute load averages
between 11.4 and 15.1. The seven runs now take 0.56 to 0.59 of their earlier wall time, which is about
23 s at the load of run-16's 40.0 s. Simulated time fell by 12.6%, and the rest of the saving is the
cheaper cycle. At a load average of about 3 the earlier bench took 24.2 s.

The final check on 6958092 gave:

.. code-block:: text

   SIGNOFF PARTIAL prospero (not signed off): 3 passed; open: mutants
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        12 of 12 items passed, 39 s
   PASS  coverage     6 of 6 items passed, 50 s
   OPEN  mutants      1 of 2 items passed, 428 s
   lines     97.845 % (at least 90), 2634 of 2692 covered
   branches  96.447 % (at least 90), 1140 of 1182 covered
   all       86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control   60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

Every mutant kept its verdict of run-16, and the twelve survivors are those listed in signoff/pending.
Line coverage rose from 97.66% and branch coverage from 96.28%, and no point that run-16 covered was
lost.

Tried and dropped
-----------------

* Ending a check once the model is quiet apart from answered entries that wait out their drain
  saved about 30,000 cycles, but the ordering run's otherdrop scenario then read HEALTH_LOW of 0x6b
  before the entry was freed, and the mutant ``kind == KIND_OTHER`` of ``event_free`` passed.
* Without the 64-slot wait the health run's lastbit scenario, which places its 64th read one slot
  after a probe's, no longer caught the mutant of ``live_written_dest`` in ``dup_filter``, and in the
  starve scenario plane A got a copy cut by its path's failure that the model did not predict. The
  same mutant passed with the idle window moved to 8 ticks after the opening, which would have saved
  15,000 cycles.
* With the workload's setup in the quiet period, or without the waits, the egress queue's direct
  load of a cut-through packet that found the plane taken (``egress_queue.sv`` line 295) was not
  reached, which took line coverage from 97.66% to 97.62%, and a replay set's insert key stuck at 1
  passed the workload run.

Open
----

The first SPI read after the power-up reset returned 0xDEAD when its 24th ``spi_sclk`` edge came
353 cycles after ``rst_n`` rose, and its value when it came 393 cycles after, while the interface
accepts SPI from cycle 258 and the edge scenario sees the first accepted read at 256 after a core
reset. The registers run's first read therefore starts 40 slots after the release. The cause was
not traced.

The health run's lastbit scenario and the workload run's cut-through path depend on their timing to
the slot, so both runs keep the earlier pace, and a later change of their timing needs the mutant
check and the coverage figures again.

Commands
--------

The bench was built with sign-off's own Verilator and make commands (``bench/build.log.cmd`` and
``compile.log.cmd`` of run-16, paths replaced), and the mutated bench from ``mutants/bench0`` in the
same way.

.. code-block:: sh

   python3 model/generate.py --out tb/vectors
   perf record -F 2000 obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=ordering +period_ns=7.5
   obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=7.5
   obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=7.5 +signoff_mutant=N
   signoff run signoff/prospero.toml --only lock,design,bench,coverage,mutants --out build/fn2

In sign-off
-----------

The bench then gained an eighth run (staging) and the scenarios cut, service, staleset, fence and
turn. In the sign-off of run-18 the eight runs took 25.5 s together (``rtl_simulation_s``), against
38.5 s for the seven runs of run-16 and the 40 s that sign-off allows, with ``make signoff``'s
other checks running beside them on 8 threads.
