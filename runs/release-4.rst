release-4: release bars on run-21's build
=========================================

``signoff run signoff/prospero.toml --release -j 8 --out build/signoff-release`` was run in the
clean checkout of 40a445f on run-21's build, started once the flow had written the GDS and run
beside ``make signoff`` and the extra DRC rules, in 32 min 10 s. The project's list of open items
was empty, so neither ``tb/pending`` nor ``signoff/pending`` exists. It ended::

    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  lvs          25 of 25 items passed, 1894 s
    PASS  drc          3 of 3 items passed, 1923 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3 is signed off. Its figures are run-21's. The kit's extra DRC rules ran beside it on the
same GDS (drc-extra-04).
