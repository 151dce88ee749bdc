run-14: floorplan for the RTL with ready sets
=============================================

The replay engine's ready sets took synthesis from 40,323 to 58,441 cells (size-02). On the
core of run-08 (1,525.44 um) the detailed placement read 70.7% and global routing ended with
367 overflowing tracks, all of it in the replay engine's nets::

    [INFO GRT-9038] Overflow: 367 tracks on 287 gcell edges, 0 edges short of tracks.
    srcs: ... net:u_core.u_replay_engine.building[128] ... net:u_core.u_replay_engine.ready[677] ...

Each trial below was built from synthesis to global routing in its own folder on the RTL of
commit 8755e6a and the flow of 60acd96 with the change named, and judged by the overflow and
the places of the congested edges in the global router's congestion report. Overflow counts
tracks over the capacity that the router's layer adjustments leave.

============================================================  ========  ==========  ====================================
Trial                                                         Overflow  WNS groute  Hot spots
============================================================  ========  ==========  ====================================
core 1,525 um, density 0.60 (run-13's settings)               367       +0.508 ns   replay engine, centre and north-east
core from the netlist at 52% (1,670 um), density 0.60         1,253     +0.558 ns   west of the plane B egress SRAM
same, density 0.52                                            476       +0.203 ns   same
same, density 0.48 (0.42 is raised to 0.48 by the placer)     188       +0.528 ns   same, and the replay banks' crossing
same, Metal2 and Metal3 adjustments 0.55 and 0.4              93        +0.491 ns   same
same, ring 15 um wide                                         49        +0.515 ns   same
same, 60 um channels, plane B egress SRAM off the east edge   58        +0.575 ns   west of the plane B egress SRAM only
ring 15 um, 60 um channels, routability at 0.8 of the tracks  48        +0.699 ns   same
same, routability at 0.7 (committed)                          46        +0.627 ns   same
same, plane B egress SRAM 60 um off the east edge             55        +0.513 ns   moved west with the SRAM
same, routability at 0.6                                      60        +0.489 ns   same
============================================================  ========  ==========  ====================================

The core is sized from the netlist again, for the starting utilization of 52%, which gives
1,669.92 x 1,670.76 um. The ring's outer edge then lay 0.4 um from the pad row at the north
side, so the ring is 15 um wide. Where the four replay banks meet, 40 um channels overflowed and
60 um did not. The rest sits along the west side of the plane B egress SRAM, where the replay
engine's compare and shift logic gathers next to the SRAM's pins. Moving the SRAM in from the
east edge only moved the spot, and more routability pressure gave nothing further.

The first detailed route left three shorts on TopMetal2 at the north and south VDD pad straps:
with the core this close to the pad row, the strap's piece inside the pad reached past its own
end into the inner ring wire. It now stops at the strap's end. A TopMetal1 spacing fault followed
at the south VSS strap, which came 1.46 um from a core strap of its own net, so a pad strap now
covers a parallel wire of its own net or keeps 5 um from it. The pad straps are 28 um wide,
since the kit's extra rules flag TopMetal wider than 30 um without slits (Slt.c.TM1, Slt.c.TM2
on run-13's 40 um straps).

With the settings committed in 556f57b (density ``uniform``, which the placer set to 0.49), the
chip went from synthesis to GDS in 3 min 49 s on 6 threads: 69 overflowing tracks after global
routing, no router violation and no antenna violation after detailed routing, setup WNS +0.603 ns
after global routing and +0.436 ns after the ECO, hold WNS +0.102 ns, utilization 59.2% after
detailed placement.

Not run here: sign-off. The full sign-off of this layout is run-15.
