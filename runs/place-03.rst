Place-03: the starting utilization with the scan flops counted
==============================================================

The floorplan sized the core for 52% from the synthesized netlist, in which every flop is a plain
``sg13g2_dfrbp`` or ``sg13g2_dfrbpq``. The scan swap then replaces each by its scan twin, 4.32 um
(``sg13g2_sdfrbp_1``) or 3.84 um (``sg13g2_sdfrbpq_1``) wider on the 3.78 um row, and the floorplan
check judged the 52% on the figures written before the swap, so placement started near 57%.

The floorplan now counts each flop at its twin's area and writes the number of flops so counted
beside its figures, and the floorplan check fails when that number differs from the scan flops of
the placed design. Its bad case, ``tests/cases/floorplan_plain_flops.area``, is the figure file of
a core sized from plain flops, which the check fails with::

    FAIL utilization: the floorplan counted 0 flops as scan flops, the placed design has 8735

On run-29's netlist (floorplan of the run and a count over its ``2_1_floorplan`` database):

.. list-table:: Core sizing on run-29's netlist
   :header-rows: 1

   * - Figure
     - Plain flops (before)
     - Scan twins (now)
   * - standard cells at the floorplan
     - 825,401 um2
     - 952,961 um2
   * - macros
     - 566,704 um2
     - 566,704 um2
   * - core
     - about 1,636 um square
     - 1,709.28 x 1,708.56 um
   * - utilization after the scan swap
     - 56.8%
     - 52.0%

The die outline stays at its goal of 2,440 um, whose pad row lies 320 um inside each edge. The larger
core leaves 45 um between its edge and the pad row, against 65 um for release 1.1's core of 1,670 um,
so the core ring now has wires of 12 um, 5 um apart and 10 um from the core (15 um, 5 um and 20 um
before), which keeps the ring about 6 um clear of the pad row (10 um before). The north and second south
VSS pad straps moved with the ring, and the VSS feed points of both sign-off configurations follow
them (1,246 to 1,264 um and 1,996 to 2,028 um).

The larger core also brought out a fault of the fanout trees: placement's repair had moved a logic
inverter of the core reset into the repaired net, and the rebuild of the reset tree stopped on its
23 sinks that take the inverse. Those sinks now hang on one inverter at the driver with a tree of
their own.

The first trial on the larger core (previous RTL) read 47.60 mW over the saturated window and 0.30%
of IR drop, and the floorplan check passed at 52.0% with the chain-end list stale, which
``make chain-ends`` now rewrites.
