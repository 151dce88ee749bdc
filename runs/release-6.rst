release-6: the release run of release 1.5
=========================================

``signoff run signoff/prospero.toml --release -j 8 --out <own folder>`` ran on run-26's build
(commit d2bf286), from 05:05 to 05:38 on 2026-12-23, in the same clone as run-26, after that
clone had taken in the commits up to 63c6ee6 (documents, the replay cases, the ECO make file's bad case and ``runs/signoff.csv`` of record-03). None of those touches
the design, its constraints or ``signoff/prospero.toml``. The kit's extra DRC rules ran beside it
(drc-extra-06), as did trial builds a and b of the area and CI's dry run, so the machine was loaded
throughout. The command ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 88 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     5 of 5 items passed, 307 s
    PASS  gatesim      24 of 24 items passed, 1178 s
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  lvs          25 of 25 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 1981 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run-26's: setup +0.653 ns and hold +0.147 ns, 48.656 mW, 50,252 cells at
synthesis, 1,094,268 um2 of cells, coverage 97.88% of lines and 96.61% of branches, and the same
mutant survivors (16 and 24 overall, 96, 97, 99 and 100 in control). Nothing was pending, and
neither ``tb/pending`` nor ``signoff/pending`` exists.

The bench's 49 s, against run-26's 44 s on the same build, follows the load of the machine. The
bench check alone on the same build with the machine quiet (bench-quiet, ``--only bench`` with its
own output folder) passed in 28 s with no note, so its runs took under 40 s.
