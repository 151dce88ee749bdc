run-16: sign-off of the release build
=====================================

Commit b0b6eaf (the fill of 6261efd and runs/signoff.csv as run-15's build recorded it) was
cloned afresh beside the project's other folders and built with ``make signoff`` on 8 threads.
The sign-off command ended::

    OPEN  mutants      1 of 2 items passed, 2515 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 2838 s
    PASS  drc          3 of 3 items passed, 3546 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN prospero (not signed off): 29 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults

Every check other than mutants passed, the lock among them. The layout is the one of run-15 up
to the fill: slack, power, IR and areas repeat its figures to the last digit. The kit's main
rules and density passed with the fill of 6261efd. The overall mutant draw met its bar (26 of 30,
86.7%) with the bench of 3b47cc5, and the control draw stayed at 12 of 20 against 14.

The project's own checks on the same database::

    PASS clock tree: slow insertion 2.223 ns, skew 0.427 ns; fast insertion 0.996 ns, skew 0.205 ns
    PASS stagger: separations slow 3.188, 2.990, 2.881 ns; fast 1.341, 1.279, 1.242 ns (limit 1.0 ns)
    PASS hold share: 349 hold buffers, 3970 um2 of 1103413 um2 of standard cells, 0.36% (limit 8.0%)
    PASS scan shift: 16 chains, 26395 bits checked at the scan-out pins over 3280 periods with 2 captures
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep
    PASS IR drop shift: VDD 0.592%, VSS 0.441% (limit 1.6% of 1.2 V) at 41.50 mW in the core

=====================================  ===========================
Figure                                 run-16
=====================================  ===========================
Setup slack, func / shift / capture    +0.352 / +2.127 / +1.768 ns
Hold slack, func / shift / capture     +0.016 / +0.062 / +0.062 ns
Clock slew at registers                66.4 ps
Power, func workload                   67.6 mW (clock 17.1 mW)
Static IR drop, func workload          0.34% (4.1 mV)
Cells at synthesis, placed             58,412, 68,744
Cell area, utilization after routing   1,103,511 um2, 59.9%
Wire length                            4.94 m
Router violations, DRC markers         0, 0
Line and branch coverage               97.7%, 96.3%
Bench time                             38.5 s
=====================================  ===========================

The hold slack of 16 ps in ``func`` at the fast corner is the thinnest margin of the run.
The release run on the same build and the kit's extra rules (drc-extra-02) are recorded in
runs/release-1.rst and runs/drc-extra.rst.
