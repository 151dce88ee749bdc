run-17: two faults found by new tests, and the layout again (run-17a, run-17b)
============================================================================

Two of the tests written for the control mutants and the review rows failed on the RTL of run-16,
with the specification right in both cases.

Staging at the full port rate (row G2)
--------------------------------------

The staging run sends 16-byte remote writes and 8-byte remote reads in turn from plane A at the
full port rate while both planes probe 16 destinations. A staged write needs its TID within about
nine slots, before the next write's byte 0 arrives. During a probe sweep the allocator served the
probes of both planes first, so the write waited 38 cycles, the next write found both staging
buffers full, and it was dropped::

    BENCH ERROR 322024000 ns slot 10734 rate: host never got 3801926c0a2c00010203040506077ab9 (1 missing)
    BENCH ERROR 330424000 ns slot 11014 rate: register 001e read 0001, expected 0000 under mask ffff

The allocator now serves the host, then remote requests of plane A and plane B, then probes
(8a38f5e). A probe waits a round, which its sweep allows for. With the traffic started at each of
16 slots against the sweep, five starts failed on the old order and none fails on the new one.
The bench keeps one failing start as its eighth run.

Parked replay after a scope grows (row F1)
------------------------------------------

Case f1 of the replay bench (tests/replay) holds the replay of y1 behind x1 on plane B, fails path
0x11 on A by misses and then plane A by command, so the running scope grows. The engine took y1
back and offered it again before the new scan had found x0, the entry that x1 waits for, so
nothing moved until x1 and x2 timed out::

    ERROR cycle 44452 f1: deadlock: y1 unanswered and a replay still pending 9391 cycles after the command, status 0355

A parked replay now waits while a scan runs with the set being sent empty (c6ded20), and x0, x2,
x1 and y1 arrive in order within about 1,800 cycles. Cases f9 and f14 and the eight chip runs pass.

Layout
------

Both changes moved the netlist, so the flow was run again to GDS (about 4 minutes on 8 threads),
the 32 chain ends under ``[[timing.offset]]`` were taken again from the stitching, and the layout
checks of sign-off (timing, size, placement, constraints, exceptions, routing, SDC) were run with
``--record``.

=====================================  ============  ================  ==================
Figure                                 run-16        allocator change  both changes
=====================================  ============  ================  ==================
Setup slack, func, slow                +0.352 ns     +0.629 ns         +0.139 ns
Hold slack, func, fast                 +0.016 ns     +0.029 ns         +0.028 ns
Cells at synthesis                     58,412        58,330            58,299
Cell area                              1,103,511     1,102,200         1,103,460 um2
Wire length                            4.94 m        4.81 m            4.96 m
=====================================  ============  ================  ==================

The thinnest setup path of the last layout runs from the replay engine's building set to its
sending set (``building[260]`` to ``sending[203]``), inside one clock. The full sign-off of this
RTL is run-18.
