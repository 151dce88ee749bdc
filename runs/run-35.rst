Run-35: release 1.10's layout, build and sign-off
=================================================

Commit 9ae5e4b (the ordering mend of defects-04, 16f0eaa; the chain ends of its netlist, 3e3a686;
size-4 cluster buffers in the clock trees, b3ba224; record-10's figures) was cloned afresh beside
the lock and built with ``make signoff`` on 8 threads into an empty build folder, with the
cut-window DRC on 6 jobs beside the sign-off command and the CI dry run ci-dry-20 beside both, in
4,360 s (73 min). The layout is the one that record-10 judged in a work tree of the same files. The command
ended::

    PASS  mutants      2 of 2 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 1995 s
    PASS  lvs          25 of 25 items passed, 1996 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 1.076e+06 (at most 1.05e+06) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN prospero (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The pending row's text still gave run-34's area while the run was made; it now gives run-35's.
Every own check passed::

    PASS clock tree: slow insertion 2.233 ns, skew 0.333 ns; fast insertion 1.000 ns, skew 0.180 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.230, 3.138, 2.945 ns; fast 1.346, 1.362, 1.256 ns (limit 1.0 ns)
    PASS scan enable: shift slow 9379 of 9379 timed, setup +4.522, hold +3.685 ns; ...
    PASS hold share: 750 hold buffers, 7760 um2 of 1075896 um2 of standard cells, 0.72% (limit 8.0%)
    PASS scan shift: 16 chains, 26815 bits checked at the scan-out pins over 3334 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.586%, VSS 0.420% (limit 1.6% of 1.2 V) at 40.40 mW in the core, on build/checks/scan/database.odb
    PASS spares: 78 clusters, 858 spare cells and 156 tie cells, 1.36% of 63055 placed cells
    drc-cut: the kit's cells alone: {'Pad.d1R': 116, 'Pad.fR_M2': 531, 'Pad.fR_M3': 88, 'Pad.fR_M4': 88, 'Pad.fR_M5': 88, 'Pad.fR_TM1': 88, 'Pad.fR_TM2': 115, 'Pad.kR': 11808, 'metal1_pin_Offgrid': 6698}
    PASS drc-cut: no marker of the design's shapes in 42 windows

The layout picture and the IR maps in ``doc/`` were drawn from this build (``make picture`` and
``make ir-maps``).

.. list-table:: Run-35 beside run-34
   :header-rows: 1

   * - Figure
     - run-35
     - run-34
   * - setup, slow, func / shift / capture
     - +0.677 / +3.169 / +1.397 ns
     - +0.667 / +2.979 / +1.315 ns
   * - hold, fast, func / shift / capture
     - +0.143 / +0.139 / +0.139 ns
     - +0.149 / +0.146 / +0.146 ns
   * - skew, slow / fast
     - 0.333 / 0.180 ns
     - 0.315 / 0.133 ns
   * - insertion, slow / fast
     - 2.233 / 1.000 ns
     - 2.207 / 0.966 ns
   * - workload power at slow, clock network
     - 45.91 mW, 12.14 mW
     - 45.63 mW, 11.91 mW
   * - static IR drop, func / shift
     - VDD 0.296%, VSS 0.258% / VDD 0.586%, VSS 0.420%
     - VDD 0.295%, VSS 0.240% / VDD 0.594%, VSS 0.406%
   * - cells at synthesis / placed; cell area
     - 51,970 / 64,069; 1,076,032 um2
     - 51,906 / 64,629; 1,078,603 um2
   * - core
     - 1,715.04 x 1,716.12 um
     - 1,714.08 x 1,712.34 um
   * - coverage, lines / branches; mutants, all / control
     - 96.14% / 94.87%; 29 of 30 / 14 of 20
     - 96.39% / 95.27%; 29 of 30 / 14 of 20

The mutant survivors are those of run-34: 24 over all modules and 93, 95, 98, 99, 101 and 102 in
control logic. The chip-pin testbench passes 12 of 12 runs, the ordering run among them, on the
locked vectors.
