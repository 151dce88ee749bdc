run-18: sign-off of the release 1.1 build
=========================================

Commit 9f9f48f (the allocator and parked-replay fixes of run-17, the eight-run bench with the
scenarios for the control mutants and the review rows, and runs/signoff.csv as run-17b and fn-01
recorded it) was cloned afresh beside the project's other folders and built with ``make signoff``
on 8 threads into an empty build folder. The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 2767 s
    PASS  lvs          25 of 25 items passed, 3229 s
    PASS  drc          3 of 3 items passed, 4053 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check met both bars, 26 of 30 over all modules (86.7%) and 14 of 20 in control logic
(70%). The control draw gained the end event held at 0 (ordering run, staleset) and the fence of a
probe loaded in the cycle of a failover (health run, fence) over run-16. The route DEF of the
build equals that of the partial run run-17b, byte for byte, and the recorded figures repeat.

The project's own checks on the same database::

    PASS clock tree: slow insertion 2.158 ns, skew 0.402 ns; fast insertion 0.951 ns, skew 0.194 ns
    PASS stagger: separations slow 3.181, 3.068, 2.961 ns; fast 1.335, 1.333, 1.285 ns (limit 1.0 ns)
    PASS hold share: 167 hold buffers, 1802 um2 of 1103344 um2 of standard cells, 0.16% (limit 8.0%)
    PASS scan shift: 16 chains, 26395 bits checked at the scan-out pins over 3280 periods with 2 captures
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep
    PASS IR drop shift: VDD 0.494%, VSS 0.471% (limit 1.6% of 1.2 V) at 42.00 mW in the core

``make signoff`` took 82 min 25 s, with the release run (release-2) beside it from the end of the
flow.

=====================================  ===========================  ===========================
Figure                                 run-16                       run-18
=====================================  ===========================  ===========================
Setup slack, func / shift / capture    +0.352 / +2.127 / +1.768 ns  +0.139 / +2.292 / +0.896 ns
Hold slack, func / shift / capture     +0.016 / +0.062 / +0.062 ns  +0.028 / +0.075 / +0.074 ns
Clock slew at registers                66.4 ps                      53.7 ps
Power, func workload                   67.6 mW (clock 17.1 mW)      68.6 mW (clock 18.1 mW)
Static IR drop, func workload          0.34% (4.1 mV)               0.38% (4.6 mV)
Cells at synthesis, placed             58,412, 68,744               58,299, 69,042
Cell area, utilization after routing   1,103,511 um2, 59.9%         1,103,464 um2, 59.9%
Wire length                            4.94 m                       4.96 m
Router violations, DRC markers         0, 0                         0, 0
Line and branch coverage               97.7%, 96.3%                 97.9%, 96.6%
Mutants, all / control                 26 of 30, 12 of 20           26 of 30, 14 of 20
Bench time (runs)                      38.5 s (7)                   25.5 s (8)
=====================================  ===========================  ===========================

The thinnest margins are hold in ``func`` at the fast corner (28 ps) and setup in ``func`` at the
slow corner (139 ps), on a path from the replay engine's building set to its sending set. The
release run on the same build is release-2.
