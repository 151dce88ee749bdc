release-3: release bars on run-19's build
=========================================

``signoff run signoff/prospero.toml --release -j 8 --out build/signoff-release`` was run in the
clean checkout of f634c8d on run-19's build, started once the flow had written the GDS and run
beside ``make signoff``, in 58 min 17 s. The project's list of open items was empty, so neither
``tb/pending`` nor ``signoff/pending`` exists. It ended::

    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  lvs          25 of 25 items passed, 2571 s
    PASS  drc          3 of 3 items passed, 3484 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is signed off. Its figures are run-19's. The kit's extra DRC rules ran beside it on
the same GDS (drc-extra-03).
