Run-29: release 1.7's clean build and sign-off
==============================================

Commit ff7d39d was cloned afresh beside the lock and built with ``make signoff`` on 8 threads into
an empty build folder, in 39 min 30 s, while the CI dry run ci-dry-13 ran beside it. Its record
check read ``runs/signoff.csv`` as written by record-05 on trial C of clock-07, and the figures
agreed exactly, since the flow gives the same layout from the same sources. The command ended::

    OPEN  bench        16 of 17 items passed, 74 s
    OPEN  coverage     1 of 2 items passed, 58 s
    OPEN  mutants      0 of 1 items passed, 547 s
    OPEN  gatesim      22 of 24 items passed, 1138 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN prospero (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, rebuilt, levels, faults

The open items are those of ``signoff/pending``: the locked testbench's run ``ordering``, whose
vectors expect the old ordering rule after a failover and a restore, the coverage, mutant and
gatesim items that stop on that run (function-02 gives the figures without it), and the cell area
goal. Every timing, clock, power, IR, electrical, routing, DRC, LVS and equivalence check passed,
and every own check::

    PASS clock tree: slow insertion 2.607 ns, skew 0.404 ns; fast insertion 1.180 ns, skew 0.228 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.272, 3.088, 2.811 ns; fast 1.372, 1.299, 1.189 ns (limit 1.0 ns)
    PASS scan enable: shift slow 9324 of 9324 timed, setup +4.688, hold +3.885 ns; ...
    PASS hold share: 1101 hold buffers, 11088 um2 of 1068310 um2 of standard cells, 1.04% (limit 8.0%)
    PASS scan shift: 16 chains, 26788 bits checked at the scan-out pins over 3322 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.591%, VSS 0.447% (limit 1.6% of 1.2 V) at 41.20 mW in the core, on build/checks/scan/database.odb
    PASS spares: 78 clusters, 858 spare cells and 156 tie cells, 1.37% of 62573 placed cells

.. list-table:: Figures of run-29 beside run-28 (release 1.6's main) and release 1.5 (run-26)
   :header-rows: 1

   * - Figure
     - run-29
     - run-28
     - Release 1.5 (run-26)
   * - setup, slow, func / shift / capture
     - +0.649 / +2.754 / +1.276 ns
     - +0.698 / +3.081 / +1.329 ns
     - +0.653 / +2.956 / +1.406 ns
   * - hold, fast, func / shift / capture
     - +0.141 / +0.146 / +0.146 ns
     - +0.155 / +0.144 / +0.144 ns
     - +0.147 / +0.147 / +0.147 ns
   * - insertion, slow / fast
     - 2.607 / 1.180 ns
     - 2.280 / 0.987 ns
     - 2.411 / 1.071 ns
   * - skew, slow / fast
     - 0.404 / 0.228 ns
     - 0.355 / 0.172 ns
     - 0.299 / 0.172 ns
   * - workload power
     - 46.55 mW, saturated window, slow
     - 46.43 mW, whole run, typical
     - 48.66 mW, whole run, typical
   * - clock network power
     - 13.09 mW (window, slow)
     - 15.78 mW
     - 17.91 mW
   * - IR drop, functional, VDD / VSS
     - 0.288% / 0.269% (window, slow)
     - 0.29%
     - 0.271% / 0.285%
   * - cells at synthesis / placed
     - 51,415 / 63,587
     - 50,190 / 61,612
     - 50,252 / 63,706
   * - standard-cell area
     - 1,068,440 um2
     - 1,051,283 um2
     - 1,094,268 um2
   * - core
     - 1,709.28 x 1,708.56 um (scan flops counted)
     - sized with plain flops (not recorded here)
     - 1,628.16 x 1,629.18 um
   * - hold buffers
     - 1,101 (1.04%)
     - 942 (0.86%)
     - 2,261 (1.75%)

Not run in this run: the kit's extra DRC rules, the hand-off views and the power breakdown, which
ran afterwards on its build (drc-extra, views-09, power-04).
