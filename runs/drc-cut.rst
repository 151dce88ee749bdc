drc-cut: the kit's DRC rules around its pads, bond pads and SRAMs
===================================================================

The sign-off command's DRC takes the kit's pads, bond pads and SRAMs as black boxes: their pins
are compared, and spacing and shorts to their metal are checked, but a shape of the design that
merges with a shape drawn inside them is not seen. ``make drc-cut`` (``checks/drc_cut.py``, project
checks) cuts windows from the GDS around those cells and runs the kit's DRC runner on each, flat,
with the main and the extra rules and without density. A window with markers is run again with
the kit's cells alone, and markers at the same place and rule there are counted as the kit's.

drc-cut-00 read the GDS of main at 11b63da (release 1.9's layout, built again on main's build
folder with ``make gds`` on 8 threads), 42 windows on 8 jobs, with drc-cut-01 beside it. It failed::

    window_00 (50.0, 50.0) to (610.0, 610.0) um: 2869 markers of the design, 1463 of the kit's cells alone
      Pad.gR: 140, at (540.640, 70.615); (537.615, 138.320); (606.385, 138.320)
      Pad.kR: 1089, at (558.465, 107.312); (589.640, 106.960); (585.533, 107.312)
      TV2.a: 564, at (554.680, 294.940); (554.680, 285.040); (554.680, 290.980)
      TV2.b: 1076, at (592.300, 287.020); (600.220, 294.940); (598.240, 294.940)
    ...
    drc-cut: the kit's cells alone: {'Pad.d1R': 116, 'Pad.fR_M2': 531, 'Pad.fR_M3': 88, 'Pad.fR_M4': 88,
      'Pad.fR_M5': 88, 'Pad.fR_TM1': 88, 'Pad.fR_TM2': 115, 'Pad.kR': 10808, 'metal1_pin_Offgrid': 6692}
    FAIL drc-cut: 24370 markers: {'Pad.gR': 1400, 'Pad.kR': 10890, 'TV2.a': 3820, 'TV2.b': 8260}

Every marker of the design lay on one of the 10 supply bond pads or on the rail of one of the 5
VDD pads, in the eight windows that hold them. The last pass of the power grid had put a
TopMetal1-TopMetal2 via array wherever such a cell has a supply pin on both layers at one place,
that is over the whole of each supply bond pad (35 x 35 cuts) and over each VDD pad's rail
(33 x 7 cuts). The kit's cells draw their own cuts there on a grid 0.04 um off the grid's, so the
two arrays merged into cuts of 0.94 um against the one allowed width of 0.90 um (TV2.a) and
spaces under 1.06 um (TV2.b); the bond pads' added cuts also broke the kit's pad rules Pad.gR and
Pad.kR. The grid script has drawn these vias since the first layout.

drc-cut-02 read release 1.5's GDS, built again from d2bf286 in a work tree with ``make gds`` on 4
threads, in one window around the south-west VDD pad and its bond pad
(``--window 512,60,632,310``), in 80 s. It failed as drc-cut-00 did at that pad::

    window_00 (512.0, 60.0) to (632.0, 310.0) um: 2869 markers of the design, 77 of the kit's cells alone
      Pad.gR: 140, at (537.615, 105.000); (606.385, 105.000); (572.000, 139.385)
      Pad.kR: 1089, at (572.000, 124.600); (572.000, 85.400); (572.000, 110.880)
      TV2.a: 564, at (587.340, 285.040); (587.340, 283.060); (587.340, 290.980)
      TV2.b: 1076, at (600.220, 294.940); (598.240, 294.940); (596.260, 294.940)
    FAIL drc-cut: 2869 markers: {'Pad.gR': 140, 'Pad.kR': 1089, 'TV2.a': 564, 'TV2.b': 1076}

So the GDS of the signed-off release 1.5 breaks the kit's rules at its supply pads, although the
sign-off command passed it; the other windows of that GDS and the GDS of earlier releases were
not run.

Commit e8e4d25 removes such a via: one that lies on one pin of a pad or bond pad that is drawn on
both of the via's layers there. It removed 15 (10 bond pads, 5 VDD pads). Vias that join a strap
or the ring to a pin drawn on one layer only, as on the signal and I/O supply pads, stay.

drc-cut-01 read main's build of that change (the working tree of 7a187c8, built with ``make gds``
on 8 threads), 42 windows on 6 jobs, in about 73 min beside drc-cut-00. It passed::

    window_00 (50.0, 50.0) to (610.0, 610.0) um: 0 markers of the design, 1563 of the kit's cells alone
    ...
    drc-cut: the kit's cells alone: {'Pad.d1R': 116, 'Pad.fR_M2': 531, 'Pad.fR_M3': 88, 'Pad.fR_M4': 88,
      'Pad.fR_M5': 88, 'Pad.fR_TM1': 88, 'Pad.fR_TM2': 115, 'Pad.kR': 11808, 'metal1_pin_Offgrid': 6692}
    PASS drc-cut: no marker of the design's shapes in 42 windows

The kit's own markers are the bond pad against its I/O cell (Pad.d1R, Pad.fR), the bond pad's
cuts (Pad.kR) and the SRAMs' Metal1 pins off the grid. ``make drc-cut-bad`` draws a 3 x 3 TopVia2
array over a bond pad's cuts, 0.04 um off their grid, and the check fails on it with TV2.a, TV2.b
and Pad.kR in one window of 110 um.

What the check leaves out: density (a window cannot judge it); the core away from the kit's cells,
which the sign-off command's DRC covers with the main rules and density but not the extra rules
at this size; and any marker of the design's shapes that falls at the same place and under the
same rule as one that the kit's cells raise alone.
