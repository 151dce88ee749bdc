release-5: release run of release 1.4
=====================================

``signoff run signoff/prospero_eco.toml --release -j 8 --out build/signoff-release`` ran on the
build of run-25 (commit e78ca26, a clean clone with an empty build folder) once that build's
``make signoff`` had ended, in 25 min 47 s. The release bars leave nothing open::

    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  lvs          25 of 25 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero-eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules ran on the change's GDS of the same build beside it, with a copy of the
change's configuration that sets ``extra_rules`` (drc-extra-05, ``--only drc`` on 4 threads, 46 min
3 s)::

    PASS  drc          3 of 3 items passed, 2763 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell

The 965 markers are the kit's own pad cells, as in drc-extra-04 on release 1.3. The Murphi models
were not run again, since the rule of the change lies outside them (Protocol models, section What
the models leave out). The unit benches and the replay bench passed on a copy of the repository
with the patch applied to ``rtl/``, and quietprobe and sweeps passed in the simulator on the
patched copy.
