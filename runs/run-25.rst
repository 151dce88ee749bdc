run-25: sign-off of the release 1.4 build
=========================================

Commit e78ca26 (the change's flow of 56f5754 and the quietprobe run of c2a3315, with README and
records) was cloned afresh and built with ``make signoff`` on 8 threads into an empty build folder
under the machine's cache, in 33 min 20 s: release 1.3's database, the change on it, then the
sign-off command with the change's configuration and the project's own checks on the changed
database. Run-24, the same build before the quietprobe scenario direct, ended the same way with
lines at 97.63%. The sign-off command ended::

    PASS  frozen       6 of 6 items passed, 295 s
    PASS  coverage     5 of 5 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 1145 s
    PASS  lvs          25 of 25 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed, so the build's figures lie within 2% of those that record-02 wrote. The
project's own checks on the same database::

    PASS eco cones: all 28349 endpoints of the new netlist have their values in the database, on 4096 random patterns
    PASS clock tree: slow insertion 2.175 ns, skew 0.445 ns; fast insertion 0.962 ns, skew 0.196 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.099, 3.067, 2.925 ns; fast 1.324, 1.301, 1.268 ns (limit 1.0 ns)
    PASS hold share: 635 hold buffers, 6091 um2 of 1057808 um2 of standard cells, 0.58% (limit 8.0%)
    PASS scan shift: 16 chains, 26467 bits checked at the scan-out pins over 3292 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.467%, VSS 0.476% (limit 1.6% of 1.2 V) at 39.30 mW in the core
    PASS spares: 81 clusters, 891 spare cells and 162 tie cells, 1.42% of 62913 placed cells

======================================  ===========================  ===========================
Figure                                  run-21 (release 1.3)         run-25 (release 1.4)
======================================  ===========================  ===========================
Setup slack, func / shift / capture     +0.251 / +2.768 / +1.259 ns  +0.640 / +2.766 / +1.261 ns
Hold slack, func / shift / capture      +0.134 / +0.131 / +0.131 ns  +0.134 / +0.132 / +0.132 ns
Power, func workload                    67.8 mW (clock 18.4 mW)      67.9 mW (clock 18.4 mW)
Static IR drop, func workload           VDD 0.340%, VSS 0.335%       VDD 0.341%, VSS 0.335%
Cells at synthesis, placed              51,570, 62,517               51,574, 63,966
Cell area, utilization after routing    1,040,473 um2, 60.6%         1,057,933 um2, 61.2%
Wire length                             4.27 m                       4.30 m
Frozen figures                          not applicable               0 moved, 0 removed, 197 resized,
                                                                     1,449 added, 1,872 nets rerouted
Line and branch coverage                97.74%, 96.48%               97.85%, 96.65%
Mutants, all / control                  26 of 30, 15 of 20           26 of 30, 16 of 20
Bench time (runs)                       29.1 s (12)                  19.5 s (12)
======================================  ===========================  ===========================

Setup in ``shift`` is 2 ps below release 1.3's, on the same path to ``b_txd[7]``, through the clock
trunk of group 3, whose root net reads 2.9 fF more beside the change's new wires (eco-02). The
func slack is held by the replay engine's ``scan_pointer`` increment and its ``ready`` flags. The
survivors of the mutant draw are release 1.3's under new numbers. The 1,872 rerouted nets are nets
of release 1.3 that the router redrew beside the new ones; their cells did not move.

Release 1.3's final DEF of this build equals run-21's byte for byte, and the change's final DEF
equals run-24's and that of the scratch build of eco-02, three runs of the change on 8 threads.
