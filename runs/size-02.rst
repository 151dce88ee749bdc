size-02: cell count after the ready sets of the replay
======================================================

The replay change keeps a ready set of ``N_REPLAY_DESC`` replay candidates for each plane, so that a
failover sends from the cycle it is declared, besides the set being sent and the set being built.
With the review's fixes (the grown scope, the parked replay, the take's checks and the refill during
an ageing pass) the replay engine holds four sets of 16 descriptors where it held two. The chip was
synthesized at commit bd3e81e with the project's synthesis script and the slow-corner libraries,
``N_REPLAY_DESC`` at its package default of 16, and counted from the netlist's cell report. Counts
include the 82 pads and the 11 SRAMs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``N_REPLAY_DESC``
     - cells
     - registers
     - area (um2)
     - record
   * - 41b1c73
     - 16
     - 40,323
     -
     - 2,389,089
     - size-01
   * - bd3e81e
     - 16
     - 58,441
     - 8,695
     - 2,630,557
     - this record

The replay engine alone, synthesized on its own for area with no timing, grows from 3,717 cells
(663 registers) to 21,367 cells (2,201 registers). Most of the growth is not the flops but the logic
around them: the removal compares of every member at each answer, timeout, free, cancel and send,
the one-place shift that closes holes in the ready sets, the copy of a ready set into the set being
sent with its key subtraction, and the per-destination compares of the head rule for both queues.

Synthesis reports the 7.5 ns clock met with 0.005 ns to spare by its layout estimate. Its latest path
runs from the host transmitter's slot reader to the write enable of a replay bank, outside the
replay engine. The worst slack by ideal clocks and fan-out wires before repair is -1.629 ns, which is
not a sign-off figure.

The count stays under the locked ceiling of 80,000 cells. The standard cells now take about
883,000 um2 against about 642,000 before, so the core of run-08 (1,525.44 um on a side, 51.9% at
the floorplan) would start at about 62%. Holding the specification's starting utilization of 52%
needs a core of about 1,670 um, which leaves a band of about 65 um between the core and the pads,
against 165 um planned for the core ring and the pad straps. Neither the floorplan nor any layout
stage was run on this netlist.
