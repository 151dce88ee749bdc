size-05: the replay engine and the request tracker of release 1.3
=================================================================

Release 1.3 fixes the failover path (design review rows H5, H9, H10 and J1 to J7): the replay
engine mirrors each plane's failed paths in two maps of 256 bits, the request tracker leaves the
error response of a timeout owed while another waits and orders sent events ahead of takes once an
egress queue holds two, each egress queue keeps six sent events, and a timeout counts a miss only
where a copy was carried. The engine, the tracker and the egress queue were each synthesized alone
for area as size-04 did (slow-corner library, technology LEF, registers of true polarity, no
constraints), from release 1.2's RTL (f634c8d) and from main's (b6189f9), and the chip was counted
by unit with ``make unit-counts`` at b6189f9.

.. list-table:: Units alone, for area
   :header-rows: 1

   * - Unit
     - Release 1.2 (f634c8d)
     - Release 1.3 (b6189f9)
     - Growth
     - Fix that costs it
   * - replay engine
     - 10,677 cells, 1,704 registers
     - 14,232 cells, 2,148 registers
     - +3,555 cells, +444 registers
     - rows H5 and J1: two maps of 256 bits, written by the health monitor's path updates and read at the scan, the first member and the surviving queue head, less the four destination places of the running scope
   * - request tracker
     - 14,628 cells, 2,292 registers
     - 15,006 cells, 2,303 registers
     - +378 cells, +11 registers
     - rows H9, J2 and J3: the owed state, the count of owed error responses and the checks of the kind
   * - egress queue, each of two
     - 2,511 cells, 479 registers
     - 2,682 cells, 521 registers
     - +171 cells, +42 registers
     - row H10: six places of sent events, the urgency and the hold

The tracker's share of row H10 (sent events ahead of takes from two waiting) and of row J7 (the miss
masked by the queued flags) were probed by turning each off in a copy of the tracker, synthesized
the same way: 15,027 and 15,053 cells, against 15,006 with both, so each lies within the few tens
of cells by which synthesis moves between runs. The copies are not in the repository.

.. list-table:: The chip at synthesis
   :header-rows: 1

   * - Figure
     - Release 1.2 (size-04)
     - Release 1.3 (b6189f9)
   * - cells, sign-off's count
     - 47,662
     - 51,570
   * - cells and registers of the synthesis report, pads and SRAMs included
     - 47,691, 8,196
     - 51,599, 8,735
   * - area of the synthesis report, pads and SRAMs included
     - 2,507,471 um2
     - 2,560,311 um2
   * - replay engine with the hierarchy kept
     - 11,093 cells, 1,704 registers
     - 14,438 cells, 2,148 registers
   * - request tracker with the hierarchy kept
     - 14,516 cells, 2,292 registers
     - 14,557 cells, 2,303 registers
   * - egress queues with the hierarchy kept
     - 2,497 and 2,487 cells
     - 2,698 and 2,713 cells
   * - all units with the hierarchy kept
     - 50,260 cells
     - 54,123 cells

The other units are within 30 cells of size-04. The chip grows by 3,908 cells (8.2%), all of it in
the three units that the fixes change, so the specification's planned size becomes about 52,000
cells, well under the locked ceiling of 80,000. The maps are held in flops, because the scan, the
first member of the set being sent and the surviving plane's queue head each read a bit of them in
the same cycle.
