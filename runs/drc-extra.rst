drc-extra: the kit's extra DRC rules
====================================

The release bars leave the kit's extra rules out at this size, so they were run as runs of
their own, each with a configuration that differs from ``signoff/prospero.toml`` only in
``[decks] extra_rules = true``, written into the build folder, and with its own output folder::

    sed 's/^extra_rules = false/extra_rules = true/' signoff/prospero.toml > build/extra_rules.toml
    signoff run build/extra_rules.toml --only drc --out build/signoff-extra

drc-extra-01 read run-13's GDS (commit cda921d) and took 5,482 s. The main rules and density
passed, and the extra rules found six markers, all in the project's own shapes::

    fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (690.00, 363.69),
         (2005.44, 363.69), (1264.00, 2077.25)
    fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (572.00, 346.94),
         (1896.00, 346.94), (1178.00, 2094.00)

Each lies on one of the 40 um straps from the north and south supply pads to the core ring.
Commit 556f57b makes them 28 um wide, below the width that needs slits. No marker lay inside the
kit's cells, other than the 965 bond-pad markers that the command notes and does not count.

drc-extra-02 read the release layout of run-16 (commit b0b6eaf), with the 28 um pad straps and
the fill of 6261efd, and took 5,542 s beside the release run. The main rules, density and the
extra rules passed::

    PASS  drc          3 of 3 items passed, 5542 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

None of the extra rules' six tiles held a marker. The SRAMs, pads and bond pads are the kit's and
were not checked inside.

drc-extra-03 read the release layout of run-19 (commit f634c8d), the GDS of release 1.2, with a
configuration that differs from ``signoff/prospero.toml`` only in ``[decks] extra_rules = true``,
written into that build's folder as above, and took 5,018 s beside the release run (83 min 44 s
of wall time in all). The main rules, density and the extra rules passed::

    PASS  drc          3 of 3 items passed, 5018 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

As on run-16's layout, the SRAMs, pads and bond pads are the kit's and were not checked inside.

drc-extra-04 read the release layout of run-21 (commit 40a445f), the GDS of release 1.3, with the
configuration written into that build's folder as above and run on 4 threads
(``signoff run build/extra_rules.toml --only drc -j 4 --out build/signoff-extra``), beside the
release run, the hand-off views, the Murphi runs and a CI dry run, in 52 min 35 s of wall time. The
main rules, density and the extra rules passed::

    PASS  drc          3 of 3 items passed, 3151 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The one TM1.b marker of run-20, at the south-east VSS pad strap, is gone with the grid fix of pd-08.
As before, the SRAMs, pads and bond pads are the kit's and were not checked inside.

drc-extra-06 read the release layout of run-26 (commit d2bf286), the GDS of release 1.5, with the
configuration written into that build's folder as above, on 4 threads beside the release run
(release-6), two trial builds and a CI dry run, from 05:05 to 05:55 on 2026-12-23. The main rules,
density and the extra rules passed::

    PASS  drc          3 of 3 items passed, 3013 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 530 clock gates, their buffers and the spare cells placed before routing added no marker. The
SRAMs, pads and bond pads are the kit's and were not checked inside.

drc-extra-07 read run-29's GDS (commit ff7d39d), with the core sized for the scan flops and the
narrower core ring 6 um from the pad row, in 3,137 s beside the hand-off views. The main rules,
density and the extra rules passed::

    PASS  drc          3 of 3 items passed, 3137 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

drc-extra-08 read run-34's GDS (commit 32a2e70, the grid without vias over the pads' own cuts), in
its build folder, with ``-j 8``, in 3,076 s, with the CI dry run ci-dry-19 beside it. The main
rules, density and the extra rules passed::

    PASS  drc          3 of 3 items passed, 3076 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... bondpad_70x70, sg13g2_Corner, ...
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The command checks no black box inside, so none of these runs saw the grid's vias over the supply
pads' own cuts that every GDS before run-34's held; the cut-window DRC (drc-cut) runs the kit's
rules there.

drc-extra-09 read run-35's GDS (commit 9ae5e4b, release 1.10's layout), in its build folder, with
``-j 8``, in 3,407 s, started beside the end of run-35's cut-window DRC. The main rules, density and
the extra rules passed::

    PASS  drc          3 of 3 items passed, 3407 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... bondpad_70x70, sg13g2_Corner, ...
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
