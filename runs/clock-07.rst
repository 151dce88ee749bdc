Clock-07: leaf corrections on the scan-sized floorplan
=====================================================

The trial builds below ran ``make gds`` on 8 or 6 threads in the work tree of main, on the core
sized with scan flops (place-03), and were judged by ``signoff run --only`` with slack, clocks,
electrical, power and goals into folders of their own. Trials 1 and 2 carry only part of the
RTL mends of this release; A, B and C carry all of them. None of them is a release build.

A gate on the root of a group
-----------------------------

Trial 2 (the first with the mends of the tracker, probes and ingress) failed func setup at sign-off,
-0.187 ns from ``u_b_ingress.slot_tid[0]`` into ``u_replay_ram3``, with 51.15 mW of workload
power. Its third round of leaf corrections had read the latest free leaf at 3.204 ns against
2.533 ns in the round before, and padded 637 gates and 462 free leaves towards it::

    eco 5_3_eco round 2: latest free leaf 2.533 ns (clknet_leaf_100__001321_); gates 15 one level up, 82 pads ...
    eco 5_3_eco round 3: latest free leaf 3.204 ns (clknet_leaf_115__000745_); gates 0 one level up, 637 pads ...

The leaf was one of group 0's, and its root buffer ``clkbuf_0__000745_`` read 1.295 ns at
``5_2_route`` and 1.964 ns after the pass. Round 2 had moved a gate's clock pin one level up onto
``_000745_``, the output of the group multiplexer ``u_clock_groups.u_mux0``, which drives the
root buffer of the whole group, and that load put 0.67 ns on every leaf of group 0. A gate now
moves up only onto a net that a clock buffer drives. The walk from a leaf to its gate also now
goes past up to eight cells, since four rounds' pads could hide a gate from the old walk of four,
and a gate takes at most two pads over all rounds. Trial 3 then read::

    eco 5_3_eco round 3: latest free leaf 2.521 ns (clknet_leaf_183__001320_); gates 0 one level up, 0 pads ...

and passed slack (+0.660 ns), clocks, electrical, power (45.97 mW) and IR drop.

The spread aim
--------------

With every mend in, the latest free leaf sat at the end of a deep branch of the tree builder,
2.74 ns, and an aim of 0.13 ns sent many free leaves a size-8 buffer. Trials A and B differ only
in ``CLOCK_SPREAD_AIM``:

.. list-table:: Trials A and B, same netlist and placement
   :header-rows: 1

   * - Figure
     - A, aim 0.13 ns
     - B, aim 0.20 ns
   * - free leaves buffered, rounds 1 to 3
     - 30, 94, 6
     - 0, 1, 1
   * - gate pads, rounds 1 to 3
     - 125, 105, 9
     - 57, 68, 3
   * - clock power
     - 14.27 mW
     - 13.10 mW
   * - workload power (saturated window, slow)
     - 47.75 mW
     - 46.56 mW
   * - setup, slow, func
     - +0.628 ns
     - +0.649 ns
   * - hold, fast
     - +0.147 ns
     - +0.141 ns
   * - port skew, capture, slow
     - 0.792 ns
     - 0.774 ns

The aim is now 0.20 ns. The power and setup goals of the sign-off configuration bind, and the
skew aim of 0.30 ns set for release 1.6 is not pursued in this release; the limit is 0.6 ns.

Two failures of the clocks check
--------------------------------

Both trials failed the clocks check on two items, which trial 3 had passed:

- ``slew/func/typ_1p20V_25C: 151.34 ps (at most 150), u_core.u_replay_engine.building[426]$_DFF_PN0_/CLK``.
  The pin's leaf is driven by a size-4 gate buffer over 726 um of routed wire, the only size-4
  gate buffer with more than 530 um. A gate's buffer is sized by the spread of its registers
  before routing, and a buffer whose routed leaf wire is longer than 500 um is now size 8.
- ``port_skew/capture/slow_1p08V_125C/scan_clk: 0.77385 ns (at most 0.75), u_core.u_spi_slave.command_address[11]$_DFFE_PN0P_/CLK at 2.12, mean 2.894``.
  The SPI registers take ``scan_clk`` through their own multiplexer and a shallow tree, 82 of
  them ahead of the mean by more than the limit. The capture pass now puts buffers after that
  multiplexer until the earliest SPI register is within 0.5 ns of the mean.

Our own timer read the same slew pin at 0.062 ns at the slow corner on the flow's extraction, and
many gate leaves at an identical 0.088 ns, so the flow cannot judge clock slew against sign-off's
figure, and the rule above goes by the routed wire length.
