clock-08: clock gates beside their buffers
==========================================

Run-32 read a skew of 0.553 ns at the slow corner, against 0.404 ns on release 1.7's netlist and the
limit of 0.6 ns. The own clock tree check of run-31's build named the latest and the earliest pins,
both in the request tracker's queue banks::

  latest   2.492 ns  u_core.u_request_tracker.in_queue_a[184]$_DFFE_PN0P_/CLK
  earliest 1.890 ns  u_core.u_request_tracker.in_queue_a[80]$_DFFE_PN0P_/CLK

Tracing the final DEF from the latest pin up to the group multiplexer showed the gate of
``g_queue_group[23]`` about 120 um away from both the tree buffer that drives its ``CLK`` pin and
the buffer behind it at its registers' median. The gate buffers script placed the buffer but left
the gate where global placement had put it, by the logic of its enable. Over all 506 gates with a
buffer the gate stood a median of 65 um from its buffer, 121 gates over 100 um and the farthest
403 um, and that wire was driven by the gate's own weak output inside the clock path. The tree
builder balances the gate, buffer and wire from its estimate, so the spread of these wires went
straight into the skew.

The gate buffers script now moves each such gate to its buffer's place before the detailed
placement that follows it. The trial rebuilt release 1.8's RTL (aeb8e93) with the change, on 8
threads from synthesis, and was judged with ``signoff run --only parasitics,slack,clocks,electrical``
and the own clock tree check on that build.

.. list-table:: Release 1.8's netlist, before (run-32) and with the move (trial t11)
   :header-rows: 1

   * - Figure
     - run-32
     - t11
   * - skew, slow / fast
     - 0.553 / 0.217 ns
     - 0.276 / 0.120 ns
   * - latest pin, slow / fast
     - 2.492 / 1.063 ns
     - 2.243 / 1.004 ns
   * - setup, func at slow
     - +0.645 ns
     - +0.688 ns
   * - hold, least of the modes at fast
     - +0.140 ns
     - +0.144 ns
   * - standard-cell area (final DEF, fill and antenna cells left out)
     - 1,073,697 um2
     - 1,071,309 um2

The electrical and clocks checks passed on t11. The trial was not taken further (no power, IR drop,
DRC or LVS); the next layout carries the change and is judged whole.
