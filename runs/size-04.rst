size-04: the replay engine and the chip of release 1.2
=====================================================

The replay engine of release 1.2 sends each plane's ready set in place, keeps sequence numbers as
issued and compares them as 11-bit differences, and matches every ending event by one compare a
member against the TID of the tracker's flag port (specification, section Ready sets). It was
measured as size-02 and size-03 measured it: the engine alone, synthesized on its own for area with
no timing, with the slow-corner library, the technology LEF and registers of true polarity. The chip
was synthesized by ``make synth`` and counted by unit by ``make unit-counts`` at commit b1eb5f5,
whose RTL the release build uses (later commits change the engine's assertions only).

.. list-table:: The replay engine alone, for area
   :header-rows: 1

   * - RTL
     - Change
     - Cells
     - Registers
   * - bd3e81e
     - ready sets (size-02)
     - 21,367
     - 2,201
   * - 9f9f48f
     - release 1.1 (size-03)
     - 20,511
     - 2,201
   * - 9a804c4
     - sets sent in place, sequence numbers as issued, one end-event compare a member
     - 11,721
     - 1,716
   * - 12318ab
     - the head rule for the surviving queue alone, clears of the valid bits alone, one register less before the sort
     - 10,696
     - 1,708
   * - b1eb5f5
     - the design review's fixes (rows H1 to H4), the top place as the floor
     - 10,677
     - 1,704

The target is half of size-02's 21,367, which is 10,683, and the ceiling of 10,700 that the job
set; 10,677 meets both by a few cells. At 12318ab the engine's functions were probed by turning one
off at a time, as size-03 did for release 1.1: the head rule took 2,015 cells with two queues and
about 1,650 with the surviving queue alone, the copy of the building set into a plane set 1,407, the
closing of holes 1,050, the end-event compares of the plane sets 696 and of the building set 491,
and the check of a scan result against the set being sent 372. The differences overlap and do not
add up. What limits the count further is the three sets of 16 places of 29 or 30 bits, each bit
with a multiplexer of two to four inputs since the kit has no enable flop, and the head rule's 16
destination and 16 sequence compares, which the order of the replay needs.

.. list-table:: The chip at synthesis
   :header-rows: 1

   * - Figure
     - Release 1.1 (run-18, size-03)
     - Release 1.2 (b1eb5f5)
   * - cells, sign-off's count
     - 58,299
     - 47,662
   * - cells and registers of the synthesis report, pads and SRAMs included
     - 58,328, 8,695
     - 47,691, 8,196
   * - area of the synthesis report, pads and SRAMs included
     - 2,630,041 um2
     - 2,507,471 um2
   * - replay engine with the hierarchy kept
     - 20,935 cells, 2,201 registers
     - 11,093 cells, 1,704 registers
   * - all units with the hierarchy kept
     - 60,287 cells
     - 50,260 cells

With the hierarchy kept, the request tracker (14,516 cells against an estimate of 3,500) is now the
largest unit and the only one besides the SRAM wrappers at more than twice its estimate, since the
replay engine's 11,093 are 1.4 times its 8,000. The other units are within a few cells of size-03.
The planned size becomes about 48,000 cells. No layout stage is part of this record; the layouts of
this netlist are run-19 and the runs before it in runs.csv.
