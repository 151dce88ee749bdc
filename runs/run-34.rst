Run-34: release 1.9's layout with the grid fix, build and sign-off
==================================================================

Commit 32a2e70 (the grid without TopVia2 arrays over the pads' and bond pads' own cuts, e8e4d25;
the cut-window DRC check, 7a187c8; record-08's figures) was cloned afresh beside the lock and built
with ``make signoff`` on 8 threads into an empty build folder, with the cut-window DRC on 6 jobs
beside the sign-off command, in 4,138 s (69 min), with the CI dry run ci-dry-18 beside its end. The
layout is the one that record-08 judged on main's build: the final DEF of the clean clone is equal
to main's, comments aside. The command ended::

    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  lvs          25 of 25 items passed, 1858 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 1.0786e+06 (at most 1.05e+06) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN prospero (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The pending row's text still gave run-33's area while the run was made; it now gives run-34's.
Every own check passed::

    PASS clock tree: slow insertion 2.207 ns, skew 0.315 ns; fast insertion 0.966 ns, skew 0.133 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.315, 3.154, 2.929 ns; fast 1.399, 1.351, 1.276 ns (limit 1.0 ns)
    PASS scan enable: shift slow 9371 of 9371 timed, setup +3.433, hold +3.833 ns; ...
    PASS hold share: 763 hold buffers, 7506 um2 of 1078483 um2 of standard cells, 0.70% (limit 8.0%)
    PASS scan shift: 16 chains, 26839 bits checked at the scan-out pins over 3334 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.594%, VSS 0.406% (limit 1.6% of 1.2 V) at 40.20 mW in the core, on build/checks/scan/database.odb
    PASS spares: 80 clusters, 880 spare cells and 160 tie cells, 1.38% of 63589 placed cells
    drc-cut: the kit's cells alone: {'Pad.d1R': 116, 'Pad.fR_M2': 531, 'Pad.fR_M3': 88, 'Pad.fR_M4': 88, 'Pad.fR_M5': 88, 'Pad.fR_TM1': 88, 'Pad.fR_TM2': 115, 'Pad.kR': 11808, 'metal1_pin_Offgrid': 6692}
    PASS drc-cut: no marker of the design's shapes in 42 windows

The grid change removes 15 vias in the pad ring and leaves the placement through detailed
placement as it was (the components of stages 2_4 to 3_3 are equal to those of 11b63da built
again on main's build folder for drc-cut-00); the clock tree and routing differ.

.. list-table:: Run-34 beside run-33
   :header-rows: 1

   * - Figure
     - run-34
     - run-33
   * - setup, slow, func / shift / capture
     - +0.667 / +2.979 / +1.315 ns
     - +0.679 / +2.792 / +1.467 ns
   * - hold, fast, func / shift / capture
     - +0.149 / +0.146 / +0.146 ns
     - +0.157 / +0.149 / +0.149 ns
   * - skew, slow / fast
     - 0.315 / 0.133 ns
     - 0.300 / 0.135 ns
   * - insertion, slow / fast
     - 2.207 / 0.966 ns
     - 2.197 / 0.971 ns
   * - workload power at slow, clock network
     - 45.63 mW, 11.91 mW
     - 45.65 mW, 11.89 mW
   * - static IR drop, func / shift
     - VDD 0.295%, VSS 0.240% / VDD 0.594%, VSS 0.406%
     - VDD 0.296%, VSS 0.246% / VDD 0.600%, VSS 0.402%
   * - hold buffers
     - 763 (0.70%)
     - 754 (0.69%)
   * - cells placed, standard-cell area
     - 64,629, 1,078,603 um2
     - 64,548, 1,077,993 um2
   * - cut-window DRC, markers of the design
     - 0 in 42 windows
     - 24,370 (drc-cut-00, on 11b63da built again on main's build folder)

The kit's extra DRC rules over the whole die ran afterwards on this build and passed
(drc-extra-08). Not run on this layout: the hand-off views, the whole-run power average and the
engineering-change sign-off.
