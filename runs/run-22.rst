run-22: first clean build of the release 1.4 change
===================================================

Commit e6af2a0 was cloned afresh and built with ``make signoff`` on 8 threads into an empty build
folder: release 1.3's database, the change on it, then the sign-off command with the change's
configuration and the project's own checks, in 31 min 32 s. The sign-off command ended::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prospero-eco: run once with --record, and commit it
    SIGNOFF FAIL prospero-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Release 1.3's final DEF of this build equals run-21's. Setup in ``func`` is +0.657 ns and hold
+0.132 ns. The record check needs a row of figures for the change's configuration, which a partial
run with ``--record`` on the same layout in a scratch build (eco-01's, whose final DEF equals this
build's) then wrote to runs/signoff.csv.

The project's own checks failed for a fault of the make recipe, not of the layout. The recipe
passed the copy's RTL files to the checks as ``RTL_FILES``, which is also an input of release 1.3's
synthesis stamp, so the sub-make synthesized release 1.3 again from the changed RTL, rebuilt its
layout and emptied the copy. The scan shift simulation then read the new build's chain order
against the change's database, and failed on chains 6 and 11. The four-state check failed to read
the copy's files through the build folder's link. The recipe now passes the four-state check's
files under a name of their own, by their real paths, and the clock checks' parasitics by their own
names. Run on the same layout in the scratch build with that recipe, every own check passed::

    PASS eco cones: all 28349 endpoints of the new netlist have their values in the database, on 4096 random patterns
    PASS clock tree: slow insertion 2.174 ns, skew 0.444 ns; fast insertion 0.962 ns, skew 0.196 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.101, 3.066, 2.926 ns; fast 1.324, 1.300, 1.269 ns (limit 1.0 ns)
    PASS hold share: 635 hold buffers, 6091 um2 of 1058722 um2 of standard cells, 0.58% (limit 8.0%)
    PASS scan shift: 16 chains, 26467 bits checked at the scan-out pins over 3292 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.467%, VSS 0.476% (limit 1.6% of 1.2 V) at 39.30 mW in the core
    PASS spares: 81 clusters, 891 spare cells and 162 tie cells, 1.41% of 63034 placed cells
