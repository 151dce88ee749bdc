clock-04: closing the gated layout (trial builds 1 to 8)
=========================================================

Eight trial builds from scratch clones of the work tree, on 4 or 8 threads, took the flow of
release 1.5 to GDS between the RTL merge and d2bf286. Each was judged by ``signoff run
signoff/prospero.toml --only slack`` (with ``power`` and ``clocks`` where the table says so) and by
the project's clock tree check on that run's parasitics. Release 1.4's figures are the aims: setup
+0.640, +2.766 and +1.261 ns and hold +0.134, +0.132 and +0.132 ns in func, shift and capture,
and a skew of at most 0.30 ns at the slow corner.

.. list-table:: Trial builds, slack in ns at the slow corner for setup and the fast one for hold, skew at the slow corner
   :header-rows: 1

   * - Run
     - Change
     - func setup
     - shift setup
     - capture setup
     - hold, func / shift / capture
     - skew
   * - 1
     - release 1.4's RTL merged, no new gates, tree bound 0.25
     - +0.710
     - +2.903
     - +1.511
     - 0.130 / 0.127 / 0.127
     - 0.358
   * - 2
     - gates in, tree bound 0.12, hold margin 0.12
     - +0.699
     - +2.345
     - +1.400
     - 0.137 / 0.145 / 0.145
     - 0.355
   * - 3
     - chain ends on free registers
     - +0.690
     - +2.190
     - +1.425
     - 0.149 / 0.146 / 0.146
     - not read
   * - 4
     - tree bound 0.06
     -
     -
     -
     -
     - the same tree as at 0.12 (121 ps by the builder)
   * - 5
     - leaf buffers at the tree, chain ends by fewest loads
     - +0.719
     - +2.618
     - +1.248
     - 0.169 / 0.149 / 0.149
     - 0.393
   * - 6
     - leaf buffers in the func ECO pass, aim 0.12
     - +0.654
     - +2.431
     - +1.404
     - 0.147 / 0.147 / 0.147
     - 0.302
   * - 7
     - aim 0.11, setup repair of the test modes' ports
     - +0.653
     - +2.956
     - +1.406
     - 0.147 / 0.147 / 0.147
     - 0.299
   * - 8
     - aim 0.10
     - +0.653
     - +2.956
     - +1.406
     - not read
     - 0.310

Hold
----

Run 1 read the least hold slack at 0.127 ns in both test modes, below release 1.4's 0.132 ns, with
the hold margin of 0.1 ns. A margin of 0.12 ns took every mode to 0.137 ns or more from run 2 on.

Skew
----

The gated tree of run 2 put a root buffer and a leaf buffer behind each of the 530 gates, so a
gated branch ran 11 cells deep from the group selector in group 3 and a free one 8 to 9. The
builder held its own estimate to 121 ps at bounds of 0.12 and 0.06 ns alike (``CTS-0912 The tree
of clk has a skew of 121.4 ps``). At sign-off the registers' late arrivals spread from 2.503 to
2.696 ns at the slow corner, and a pin's early arrival lies about 0.30 ns below its late one, of
which 0.129 ns falls on the shared trunk; the skew was 0.355 ns.

Buffers after the earliest leaves, put in at the tree on the placement estimate (run 5), lifted
the early end but overshot the latest pin (2.673 to 2.790 ns on the estimate), because the
estimate orders the leaves differently from the routed wires. In the functional ECO pass the
routed wires are timed on the scaled extraction, and one ``sg13g2_buf_8`` after each leaf that
lies more than the aim before the latest pin gave 0.302 ns at 0.12 (392 leaves) and 0.299 ns at
0.11 (541 leaves). At 0.10 the buffers pushed some leaves past the latest pin, and the skew rose to
0.310 ns. Run 7's clock tree check::

    PASS clock tree: slow insertion 2.411 ns, skew 0.299 ns; fast insertion 1.071 ns, skew 0.172 ns

The leaf buffers switch in every cycle: the workload's power rose from 46.2 mW (run 2) to 49.4 mW
(run 8), of which the clock from 15.4 to 18.7 mW.

Shift and capture setup
-----------------------

The shift path that sets the slack runs from a chain end in group 3 through its scan-out buffer and
the transmit multiplexer to the pin ``b_txd[7]`` into 10 pF. In run 2 the chain end was a gated
register (clock 13.95 ns after the edge) with five loads (0.74 ns from clock to output), and shift
setup fell from +2.903 to +2.345 ns. A free chain end (run 3) came no earlier in that deep group
tree. Of the last 32 flops of a band, the one on a free clock with the fewest loads (run 5) took
clock to output down to 0.60 ns. A leaf buffer then landed on that chain end in run 6 (+2.431 ns),
and run 7 repairs setup in the shift and capture ECO passes to margins of their own, 2.9 and 1.4
ns, which sized the scan-out path and the scan-in paths (+2.956 and +1.406 ns).

Area
----

Run 7's layout, rebuilt as run-26, holds 1,094,268 um2 of cells, 3.4% above release 1.4's. Two
more trial builds, a and b, started from d2bf286 on 6 threads after run-26, each against one cost
of that area: trial a took the hold margin down to 0.11 ns and left out the capture pass's setup
repair, which run 7 had shown to change capture setup by 2 ps; trial b did the same and gave the
tree builder a root buffer of size 8 behind each gate in place of size 16.

.. list-table:: Area trials against run 7, slack in ns, movable cell area after the shift pass
   :header-rows: 1

   * - Trial
     - Movable cells (um2)
     - func setup / hold
     - shift setup / hold
     - capture setup / hold
     - skew
   * - run 7
     - 1,080,219
     - +0.653 / +0.147
     - +2.956 / +0.147
     - +1.406 / +0.147
     - 0.299
   * - a
     - 1,076,982
     - +0.728 / +0.131
     - +2.966 / +0.136
     - +1.283 / +0.136
     - 0.297
   * - b
     - 1,070,864
     - +0.713 / +0.116
     - +3.025 / +0.135
     - +1.291 / +0.135
     - 0.311

Both broke func hold against release 1.4's +0.134 ns, and b the skew goal too, for under 1% of the
area, so run 7's settings stand.

Not checked
-----------

The trial builds were not taken to DRC, LVS, IR drop or the testbench on the netlist; the clean
build of the release runs those. Run 8's hold slacks were not read.
