run-21: sign-off of the release 1.3 build
=========================================

Commit 40a445f (release 1.3's RTL of b6189f9, the flow of 7d16fbb with the pad strap fix of pd-08,
and runs/signoff.csv as pd-08's partial run recorded it) was cloned afresh beside the project's
other folders and built with ``make signoff`` on 8 threads into an empty build folder under the
machine's cache, in 37 min 44 s; the release run (release-4) and the extra DRC rules
(drc-extra-04) ran beside it once the GDS was written. The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  lvs          25 of 25 items passed, 1905 s
    PASS  drc          3 of 3 items passed, 1915 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed, so the build's figures equal those of pd-08's partial run. The mutant
check met both bars, 26 of 30 over all modules and 15 of 20 in control logic; the survivors are
those of release 1.2 (16, 17, 21 and 23 over all modules; 92, 97, 98, 100 and 101 in control).

The project's own checks on the same database::

    PASS clock tree: slow insertion 2.174 ns, skew 0.444 ns; fast insertion 0.963 ns, skew 0.197 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.100, 3.064, 2.926 ns; fast 1.323, 1.300, 1.268 ns (limit 1.0 ns)
    PASS hold share: 635 hold buffers, 6091 um2 of 1040348 um2 of standard cells, 0.59% (limit 8.0%)
    PASS scan shift: 16 chains, 26467 bits checked at the scan-out pins over 3292 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.467%, VSS 0.475% (limit 1.6% of 1.2 V) at 39.10 mW in the core, on build/checks/scan/database.odb

=====================================  ===========================  ===========================
Figure                                 run-19 (release 1.2)         run-21 (release 1.3)
=====================================  ===========================  ===========================
Setup slack, func / shift / capture    +0.524 / +2.763 / +1.262 ns  +0.251 / +2.768 / +1.259 ns
Hold slack, func / shift / capture     +0.061 / +0.131 / +0.131 ns  +0.134 / +0.131 / +0.131 ns
Clock slew at registers                54.9 ps                      54.5 ps
Power, func workload                   63.3 mW (clock 16.9 mW)      67.8 mW (clock 18.4 mW)
Static IR drop, func workload          0.34% (4.1 mV)               VDD 0.340% (4.08 mV), VSS 0.335%
Static IR drop, shift workload         0.437%, 0.373%               VDD 0.467%, VSS 0.475%
Cells at synthesis, placed             47,662, 56,980               51,570, 62,517
Cell area, utilization after routing   969,263 um2, 60.1%           1,040,473 um2, 60.6%
Core                                   1,597.44 x 1,598.94 um       1,629.12 x 1,629.18 um
Wire length                            3.92 m                       4.27 m
Router violations, DRC markers         0, 0                         0, 0
Scan chains                            512 to 513 flops             545 to 546 flops
Line and branch coverage               97.7%, 96.4%                 97.74%, 96.48%
Mutants, all / control                 26 of 30, 15 of 20           26 of 30, 15 of 20
Bench time (runs)                      24.4 s (9)                   29.1 s (12)
=====================================  ===========================  ===========================

Two figures are below release 1.2's, both above release 1.1's. Setup in ``capture`` is 0.003 ns
less, from the scan-in pin ``b_rxd[7]`` to chain 15's first flop ``u_request_tracker.ready_map[60]``.
Setup in ``func`` is 0.273 ns less (release 1.1 had +0.139 ns). Its worst path runs from plane B's egress SRAM output ``A_DOUT[23]`` through a load repair buffer of
size 1 over about 700 um of wire to the read-data register ``u_b_egress_ram.read_data[23]``
(pd-08). The thinnest hold margin is in ``capture`` and ``shift`` at the fast corner, 131 ps, from
a plane B ingress byte register into a replay bank's read-data register through its scan input.
The power rose by 4.5 mW, 1.5 mW of it in the clock, with 539 more flops (8,735 against 8,196).
