run-20: sign-off of the first release 1.3 build
===============================================

Commit 3f109bf (release 1.3's RTL of b6189f9 with the flow of 7d16fbb and runs/signoff.csv as
pd-07's partial run recorded it) was cloned afresh beside the project's other folders and built
with ``make signoff`` on 8 threads into an empty build folder. The sign-off command passed 29
checks and failed one, DRC: the kit's main rules found one marker of rule TM1.b (TopMetal1
spacing) at (2015.55, 348.73) um, between the piece of the south-east VSS pad strap drawn inside
its pad and the end of a VDD strap of the core grid. Release 1.3 was therefore not released from
this build; the cause and its fix are pd-08's, and run-21 is the sign-off of the fixed build.

The other figures of the run, which the fixed build changes only through placement:

=====================================  ===========================  ===========================
Figure                                 run-19 (release 1.2)         run-20
=====================================  ===========================  ===========================
Setup slack, func / shift / capture    +0.524 / +2.763 / +1.262 ns  +0.564 / +2.671 / +1.283 ns
Hold slack, func / shift / capture     +0.061 / +0.131 / +0.131 ns  +0.130 / +0.130 / +0.130 ns
Power, func workload                   63.3 mW (clock 16.9 mW)      67.8 mW (clock 18.3 mW)
Mutants, all / control                 26 of 30, 15 of 20           26 of 30, 15 of 20
Line and branch coverage               97.7%, 96.4%                 97.74%, 96.48%
LVS                                    25 of 25 items               25 of 25 items
DRC markers, main rules                0                            1 (TM1.b)
=====================================  ===========================  ===========================

The project's own checks on the same database passed: clock insertion 2.169 ns and skew 0.444 ns
at the slow corner, 0.965 ns and 0.204 ns at the fast; least stagger 1.277 ns (fast); 649 hold
buffers, 0.60% of the cell area; 16 chains of 545 to 546 flops. The build folder was lost with
the machine's cache before its reports were excerpted here, so these figures are those noted from
its logs at the time of the run.
