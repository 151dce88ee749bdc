run-28: release 1.6's clean build and sign-off
==============================================

Commit 4abdb2a was cloned afresh beside the lock and built with ``make signoff`` on 8 threads into
an empty build folder, in 27 min 45 s. Its record check read ``runs/signoff.csv`` as committed
before the run (record-04). The command ended::

    OPEN  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 1.0513e+06 (at most 1.05e+06) [open: ...]
    SIGNOFF OPEN prospero (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passed, electrical among them, which run-27 had failed on three clock nets over
the fanout limit. The only open item is the cell area goal, 1,051,283 um2 against 1,050,000 um2,
0.12% over, which stands in ``signoff/pending``. Every own check passed::

    PASS clock tree: slow insertion 2.280 ns, skew 0.355 ns; fast insertion 0.987 ns, skew 0.172 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.261, 3.091, 2.929 ns; fast 1.380, 1.294, 1.251 ns (limit 1.0 ns)
    PASS scan enable: shift slow 9271 of 9271 timed, setup +4.064, hold +3.791 ns; shift fast 9271 of 9271 timed, setup +5.773, hold +10.683 ns; capture slow 9271 of 9271 timed, setup +4.064, hold +5.446 ...
    PASS hold share: 942 hold buffers, 9001 um2 of 1051147 um2 of standard cells, 0.86% (limit 8.0%)
    PASS IR drop shift: VDD 0.525%, VSS 0.548% (limit 1.6% of 1.2 V) at 40.00 mW in the core, on build/checks/scan/database.odb
    PASS spares: 89 clusters, 979 spare cells and 178 tie cells, 1.62% of 60455 placed cells

.. list-table:: Figures of run-28 beside release 1.5 (run-26)
   :header-rows: 1

   * - Figure
     - run-28
     - Release 1.5 (run-26)
   * - setup, slow, func / shift / capture
     - +0.698 / +3.081 / +1.329 ns
     - +0.653 / +2.956 / +1.406 ns
   * - hold, fast, func / shift / capture
     - +0.155 / +0.144 / +0.144 ns
     - +0.147 / +0.147 / +0.147 ns
   * - skew, slow / fast
     - 0.355 / 0.172 ns
     - 0.299 / 0.172 ns
   * - insertion, slow / fast
     - 2.280 / 0.987 ns
     - 2.411 / 1.071 ns
   * - workload power, clock network
     - 46.43 mW, 15.78 mW
     - 48.66 mW, 17.91 mW
   * - cell area
     - 1,051,283 um2 (goal 1,050,000, open)
     - 1,094,268 um2
   * - hold buffers
     - 942, 0.86%
     - 2,261, 1.75%
   * - static IR drop, func / shift
     - 0.29% / VDD 0.525%, VSS 0.548%
     - 0.27% / VDD 0.614%, VSS 0.630%
   * - coverage, lines / branches
     - 97.88% / 96.67%
     - 97.88% / 96.61%
   * - mutants
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - cells at synthesis / placed
     - 50,190 / 61,612
     - 50,252 / 63,706

The skew rose from run-27's 0.306 ns to 0.355 ns because gates late on the routed wires can no
longer all move up a level where the net above is full; those left late, the request tracker's queue
and flag gates in group 1, set the latest pin. The skew meets the specification's 0.6 ns but not the
release's aim of 0.30 ns.

Not run: ``--release`` (the area goal is open, so the release bars cannot pass), the kit's extra DRC
rules on this GDS and the hand-off views of this build. The layout picture and the IR maps of both
workloads in ``doc/`` were drawn from this build with ``make picture`` and ``make ir-maps``.
