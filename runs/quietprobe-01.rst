quietprobe-01: probe sweeps in the quiet period after a core reset
==================================================================

Release 1.3's health monitor starts a probe sweep as soon as CONTROL bit 0 is set and PROBE_INTERVAL
has run out, also in the quiet period after a core reset. The receive ports discard the answers there,
so each probe counts a miss once its timeout has passed, and a sweep that finds no path alive fails
the plane. The generator enabled probes only once the ports were open and the reference model sent
none in the quiet period, so no run had shown it (design review row K1). Release 1.4 holds a sweep
start, by interval or by restore, while the ports are closed and starts a sweep that fell due there in
the first cycle in which they are open.

The run
-------

The quietprobe run waits for the ports to open after the power-up reset and then has three scenarios,
each after a core reset of 4 cycles. In the quiet period the scenario writes three probed route
entries to the standby table (0x30 on both planes, 0x31 on A, 0x32 on B), swaps them in, and writes
PROBE_INTERVAL, MISS_THRESHOLD and CONTROL 0x11. The planes answer every probe after 8 slots. Once
the ports are open the host sends a read to each destination and a write to 0x30, and SPI reads STATUS,
HEALTH_HIGH of each destination and the miss counter.

=========  ================  ===============  ============================================
Scenario   PROBE_INTERVAL    MISS_THRESHOLD   sweeps due in the quiet period
=========  ================  ===============  ============================================
single     32                1                one
three      16                3                three
late       100               1                none, the first falls due 36 ticks after the
                                              opening
=========  ================  ===============  ============================================

Each scenario checks at the pins that no probe leaves before the first sweep, and that the first
sweep sends its probes within 128 slots of where the model starts it. For single and three that is the
opening. For late it is 100 ticks after the end of the reset's sweep, and the part may start it up to
one tick earlier because its interval counts whole ticks. It also checks that STATUS shows no failed
plane (mask 0x030C), that no miss or failed path is held in the health entries (HEALTH_HIGH mask
0x0FFC), that the miss counter is 0, and that every request reaches its planes and is answered. The
late scenario covers design review row K2 and passes on both RTLs, since no sweep falls due in its
quiet period.

Results
-------

The bench was built as ``make bench`` builds it, on release 1.3's RTL and on a copy patched with the
release 1.4 change to the health monitor and the core.

====================  ======================================  =====================================
Figure                release 1.3's RTL                       release 1.3's RTL with the change
====================  ======================================  =====================================
verdict               BENCH FAIL, 44 errors (22 in single,    BENCH PASS
                      22 in three, none in late)
probes in the quiet   3 on each plane (single), 9 (three)     0
period
STATUS                0x034d, both planes failed              planes not failed
HEALTH_HIGH           0x0c44 (single), 0x0ccc (three)         no miss, no failed path
host responses        error responses with status 0x0003      data and write responses
                      (no route)
simulated cycles      94,656                                  83,040
====================  ======================================  =====================================

The first failing lines of each scenario on release 1.3's RTL:

::

    BENCH ERROR 256024000 ns slot 8534 single: register 0003 read 034d, expected          0300 under mask 030c
    BENCH ERROR 260224000 ns slot 8674 single: register 1330 read 0c44, expected          0000 under mask 0ffc
    BENCH ERROR 316384000 ns slot 10546 single: host got an unexpected packet d001300100032b4f
    BENCH ERROR 316384000 ns slot 10546 single: 3 probes on plane A between slots 0 and 4144, expected 0 to 0
    BENCH ERROR 316384000 ns slot 10546 single: 0 probes on plane A between slots 4145 and 4281, expected 3 to 3
    BENCH ERROR 447394000 ns slot 14913 three: register 0003 read 034d, expected          0300 under mask 030c
    BENCH ERROR 451594000 ns slot 15053 three: register 1330 read 0ccc, expected          0000 under mask 0ffc
    BENCH ERROR 507754000 ns slot 16925 three: 9 probes on plane A between slots 0 and 4144, expected 0 to 0

HEALTH_HIGH 0x0c44 holds one miss on each plane and both paths failed, and 0x0ccc three misses on
each plane. The miss counter read 0 on both RTLs, because the counters do not count in the quiet
period, so only the health entries, STATUS and the traffic show the fault. The same 44 lines came from
the simulator (``make bench-sim``), and the run passed there on the patched copy.

With quietprobe in place of refillsweep and fencesweep and the merged sweeps run (sweeps-03), the
sign-off bench check on the patched copy passed its twelve runs with ``rtl_simulation_s`` 14.9 s.
On release 1.3's RTL it failed quietprobe alone.

::

    PASS  bench        17 of 17 items passed, 21 s
    fail run/test=quietprobe: BENCH FAIL, after: scenario open checked at slot 4162, 0 errors so far

Model
-----

The reference model now applies the rule itself. After a core reset it counts the interval from the
end of the reset's sweep and starts no sweep before the ports open, so a sweep that fell due in the
quiet period starts at the opening and a later one when it falls due. The generator's hold-off of
probes is kept only for the health run, whose vector file would change without it. Every other vector
file is written byte for byte as before. A model test of the rule (intervals 32 and 100) passes, and
fails on the previous model, which started the first sweep at the opening for an interval of 100
(first probe at slot 4163 instead of 6465).

Direct push
-----------

The patched copy's coverage check missed the branch of the egress queue that loads a descriptor straight
into an idle reader (egress_queue.sv line 300, ``push_direct``), which release 1.3's workload run had
reached exactly once. That happens only to a packet cleared for cut-through whose plane stays busy until
its last byte has arrived and falls idle before its descriptor is pushed in the next phase 1. The window
is one slot wide, so the change's shift of the sweep timing by a few cycles lost it.

The direct scenario, added at the end of the quietprobe run, swaps in 0x34 on both planes and 0x35 on
plane A, with a path latency of 400 slots to 0x34. A redundant read to 0x34 is sent, CONTROL is
written to 0x00 (probes and redundant send off), and a 16-byte write to 0x34 then goes to plane A alone
and starts a pending set, so it waits in plane A's queue for the read's answer. A 16-byte write to
0x35 is sent 35 slots after the answer is due, so its last byte arrives in the slot before plane A
finishes the held write. The run checks that plane A sends each write once with a good CRC and that the
host gets both write responses and the read's response.

A monitor in a scratch copy of the patched RTL showed the write to 0x35 pushed straight to the reader at
35 slots, stored in the queue at 34 and cut through at 36. With the branch's load removed from that copy,
quietprobe failed in direct alone:

::

    BENCH ERROR 704734000 ns slot 23491 direct: host never got d001350f0000bc68 (1 missing)
    BENCH ERROR 704734000 ns slot 23491 direct: plane A got 38350100350000053500c33c0f992303 0 times, expected 1 to 1

On release 1.3's RTL the run still fails with the same 44 errors, none of them in direct, and on the
patched copy it passes (88,224 cycles). All other vector files were written byte for byte as before.
The sign-off coverage and bench checks were run on the patched copy's build with the new vector file.

====================  ====================  =====================  ==========================
Figure                release 1.3 (run-21)  patched copy (run-23)  patched copy, direct added
====================  ====================  =====================  ==========================
lines                 97.74 %               97.63 %                97.85 % (2643 of 2701)
branches              96.48 %               96.56 %                96.65 % (1153 of 1193)
line 300 reached      once (workload)       never                  once (quietprobe)
====================  ====================  =====================  ==========================

The bench check passed its twelve runs with ``rtl_simulation_s`` 22.8 s on a shared machine.

Not run
-------

A restore written in the quiet period, whose sweep also waits for the ports, is in no run, and the
model does not model restore sweeps. Gate-level simulation and the mutant check were not run
with quietprobe, and the simulator's bench (``make bench-sim``) was not rerun after the direct
scenario was added.
