Run-33: release 1.9's build and sign-off
========================================

Commit 9d3af0b (the mends of defects-03, the clock gates beside their buffers of clock-08, the
``scan_en`` root buffer, the chain-end offsets and record-07's figures) was cloned afresh beside the
lock and built with ``make signoff`` on 8 threads into an empty build folder, in 39 min 31 s, with
the CI dry run ci-dry-17 beside it. The command ended::

    PASS  mutants      2 of 2 items passed, 1706 s
    PASS  lvs          25 of 25 items passed, 1835 s
    PASS  drc          3 of 3 items passed, 1935 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 1.078e+06 (at most 1.05e+06) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN prospero (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every own check passed::

    PASS clock tree: slow insertion 2.197 ns, skew 0.300 ns; fast insertion 0.971 ns, skew 0.135 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.309, 3.121, 2.912 ns; fast 1.396, 1.342, 1.276 ns (limit 1.0 ns)
    PASS scan enable: shift slow 9371 of 9371 timed, setup +3.006, hold +3.883 ns; ...
    PASS hold share: 754 hold buffers, 7408 um2 of 1077862 um2 of standard cells, 0.69% (limit 8.0%)
    PASS scan shift: 16 chains, 26839 bits checked at the scan-out pins over 3334 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.600%, VSS 0.402% (limit 1.6% of 1.2 V) at 40.30 mW in the core, on build/checks/scan/database.odb
    PASS spares: 80 clusters, 880 spare cells and 160 tie cells, 1.39% of 63508 placed cells

The layout was reached in three trials on main's build. The merged netlist first failed the
electrical check on one pin, ``u_pad_scan_en/p2c`` at 1.23 ns of slew at the slow corner against
1.2 ns, because the pad drove the three top buffers of the ``scan_en`` tree over some 4,500 um of
wire. A ``sg13g2_buf_16`` at the core edge, put in when the tree was built, cured the slew, but the
placement that followed read func setup +0.472 ns against the goal of +0.640 ns, on a path through
two weak gates on long wires that the last setup pass declined to buffer for its area price. The
buffer now goes in at the first routed pass, so placement and trees are those of the first trial
(setup +0.683 ns there), and run-33 reads +0.679 ns.

.. list-table:: Run-33 beside run-32 (release 1.8)
   :header-rows: 1

   * - Figure
     - run-33
     - run-32
   * - setup, slow, func / shift / capture
     - +0.679 / +2.792 / +1.467 ns
     - +0.645 / +2.923 / +1.285 ns
   * - hold, fast, func / shift / capture
     - +0.157 / +0.149 / +0.149 ns
     - +0.142 / +0.140 / +0.140 ns
   * - skew, slow / fast
     - 0.300 / 0.135 ns
     - 0.553 / 0.217 ns
   * - insertion, slow / fast
     - 2.197 / 0.971 ns
     - 2.492 / 1.063 ns
   * - workload power at slow, clock network
     - 45.65 mW, 11.89 mW
     - 46.80 mW, 13.14 mW
   * - static IR drop, func / shift
     - VDD 0.296%, VSS 0.246% / VDD 0.600%, VSS 0.402%
     - VDD 0.280%, VSS 0.258% / VDD 0.561%, VSS 0.446%
   * - cell area
     - 1,077,993 um2 (goal 1,050,000, open)
     - 1,073,827 um2
   * - hold buffers
     - 754, 0.69%
     - 1,025, 0.93%
   * - cells at synthesis / placed
     - 51,906 / 64,548
     - 51,443 / 63,471
   * - coverage, lines / branches
     - 96.39% / 95.27%
     - 96.76% / 95.33%
   * - mutants
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20

The mutant survivors are those of run-32: 24, and 93, 95, 98, 99, 101 and 102 in control logic.
The layout picture and the IR maps in ``doc/`` were drawn from this build with ``make picture`` and
``make ir-maps``.

Not run: ``--release`` (the area goal is open), the kit's extra DRC rules on this GDS, the hand-off
views, the whole-run power average and ``make eco-signoff`` on this database.
