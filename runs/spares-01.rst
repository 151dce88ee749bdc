spares-01: spare cells on release 1.3's routed database
=======================================================

The spare cells of the specification (section Spare cells) were placed by ``flow/spares.tcl`` in a
scratch session on release 1.3's final database, on 4 threads, before the script joined the
engineering change of release 1.4. The session removed the filler cells and the metal fill, placed
the spares, routed their tie nets incrementally on Metal2 to Metal5, laid the fillers and the metal
fill again, and wrote a DEF for the spare check.

The first attempt kept the metal fill of the final database (664,891 shapes). The router then found
no access point on 1,019 spare pins (DRT-0073) and stopped, so the script now refuses a database
that still holds metal fill, and the change places its spares before the fill stage.

::

    spares: 81 clusters, 1053 cells, 7 windows left out, 24 dense tiles
    [INFO DRT-0199]   Number of violations = 411.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    PASS spares: 81 clusters, 891 spare cells and 162 tie cells, 1.43% of 62517 placed cells

==============================  ==========================================
Figure                          spares-01
==============================  ==========================================
clusters, grid and dense        57 and 24
spare cells, tie cells          891 (1.43% of 62,517), 162
area                            12,786 um2
existing cells moved            none (displacement 0.0 um)
router violations at the end    0, antenna violations 0
existing nets routed again      294, 27 of them clock nets
session time                    5.1 s
==============================  ==========================================

The spare check passed on the DEF of this session and failed on its bad case, a spare NAND input
left on a functional net (``make check-spares-bad``). It also failed on release 1.3's final DEF
("no cell named spare_") and on a missing file. The leakage figures of the specification come from
the kit's Liberty at the tie levels; ``report_power`` was not run on the spares. No sign-off check
ran on this session's layout; the change's sign-off runs judge the spares in place.
