run-15: full sign-off of the RTL with ready sets
================================================

Commit ef19c0c (the ready-set RTL, the floorplan of run-14 and the chain ends of its stitching
under ``[[timing.offset]]``) was cloned afresh and built with ``make signoff`` on 8 threads, from
synthesis to GDS and through the sign-off command and the project's own checks, in 77 min 43 s.
It ended::

    SIGNOFF FAIL prospero (not signed off): 26 passed; failed: drc, record; open: mutants;
    not applicable: lock, frozen, rebuilt, levels, faults

The clone stood outside the project's parent folder, so the lock check had no locked copy to
compare with and printed N/A. Every check of timing, layout, LVS (25 of 25), power and IR passed,
and so did gatesim on both netlists, now that the bench leaves test mode through a core reset,
and the shift-mode clock check with the chain ends listed as offsets. The own checks passed::

    PASS clock tree: slow insertion 2.223 ns, skew 0.427 ns; fast insertion 0.996 ns, skew 0.205 ns
    PASS stagger: separations slow 3.188, 2.990, 2.881 ns; fast 1.341, 1.279, 1.242 ns (limit 1.0 ns)
    PASS hold share: 349 hold buffers, 3970 um2 of 1103413 um2 of standard cells, 0.36% (limit 8.0%)

The failures::

    FAIL  drc          3 of 5 items passed, 3893 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    FAIL  record       3 of 7 items passed
            fail setup_slack_ns: 0.35241, recorded as 0.68674 (within 0.15)

The band between the core and the pad row fell from 137 um to 65 um with the larger core, and
with it the fill outside the core: Metal2 fill came to 14.4% of the area outside the core against
21.6% on run-13's layout, and Metal2 to 32.2% of the die. GatPoly came to 14.97%. Commit 6261efd
lets Metal2 fill take shapes up to 5 x 3 um everywhere and come to 0.45 um of the core's metal
(the kit's least is 0.42 um), and widens the GatPoly bars of the Activ and GatPoly tiles from 4.0
to 4.8 um. Measured on a routed layout of the same RTL and flow, merged again with that fill:

==========================  ========  =========  =====
Global density              run-15    6261efd    Rule
==========================  ========  =========  =====
Metal2                      32.24%    35.49%     35%
GatPoly                     14.97%    15.16%     15%
Activ                       36.35%    36.10%     35%
==========================  ========  =========  =====

The record failed because runs/signoff.csv held run-13's figures of the smaller RTL. Two partial
runs of this build with ``--record`` renewed them (slack, routing, power, IR, placement, size
and clocks; then design, bench and the constraint checks).

===================================  ================  ===========================
Figure                               run-13            run-15
===================================  ================  ===========================
Setup slack, func / shift / capture  +0.687 ns (func)  +0.352 / +2.127 / +1.768 ns
Hold slack, func / shift / capture   +0.053 ns (func)  +0.016 / +0.062 / +0.062 ns
Clock slew at registers                                66.4 ps
Power, func workload                 53.5 mW (run-09)  67.6 mW (clock 17.1 mW)
Static IR drop                       0.29% (run-09)    0.34% (4.1 mV)
Cells placed, cell area              47,439            68,744, 1,103,511 um2
Utilization after routing            59.1% (run-09)    59.9%
Wire length                          3.15 m            4.94 m
Router violations                    0                 0
===================================  ================  ===========================

The mutants check stayed open at 25 of 30 and 12 of 20 on the bench of this commit.
