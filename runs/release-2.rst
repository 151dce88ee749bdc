release-2: release bars on run-18's build
=========================================

``signoff run signoff/prospero.toml --release -j 8 --out build/signoff-release`` was run in the
clean checkout of 9f9f48f on run-18's build, started once the flow had written the GDS and run
beside ``make signoff``. A release run takes no pending row as open (release-1 failed on the row
that run-16 had left open), and the project's list was empty. It ended::

    PASS  mutants      2 of 2 items passed, 2744 s
    PASS  lvs          25 of 25 items passed, 3161 s
    PASS  drc          3 of 3 items passed, 4005 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is signed off. Its figures are run-18's. The kit's extra DRC rules were not run on
this layout.
