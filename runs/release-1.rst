release-1: the release run
==========================

On the build of run-16 (a clean clone of commit b0b6eaf), the release bars were run with its
own output folder::

    signoff run signoff/prospero.toml --release -j 4 --out build/signoff-release

It ran beside run-16's own checks and ended::

    FAIL  mutants      1 of 2 items passed, 4362 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prospero (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release nothing may be open, so the mutant row of signoff/pending counts as a failure here.
The other 29 checks passed as in run-16, the lock among them, and the decks ran without the
kit's extra rules, which the release bars leave out at this size. Release 1.0 goes out from this
routed database without sign-off, with the one open row.
