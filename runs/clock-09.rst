Clock-09: the size of the buffers that drive the sink clusters
==============================================================

The first layout of the mended netlist (commit 16f0eaa's RTL with the chain ends of 3e3a686, built
in a work tree on 8 threads and judged by ``signoff run --record`` with size, placement, slack,
routing, power, clocks, sdc, exceptions, constrained and ir, record-09) met the setup and hold
goals but read 47.27 mW of workload power at the slow corner, over the goal of 47.0 mW. Run-34 on
release 1.9's netlist had read 45.63 mW.

The sign-off command's power table per instance shows where the 1.65 mW came from: the clock
network's buffers went from 10.97 to 12.47 mW, and among them the tree builder's buffers at the
bottom of the trees (``clkbuf_leaf_*``) from 298 of size 8 and 511 of size 4 to 473 of size 8 and
359 of size 4. The flops, pads, SRAMs and logic moved by less than 0.1 mW each. The builder sizes
each cluster's buffer by its load, and on the new placement it filled more clusters to the limit
of eight pins (885 against 724 clusters of eight) and took size 8 for them. The count is set at
the clock tree stage and no later stage changes it.

A cluster of at most eight clock pins within the builder's span is driven well by a size-4 buffer,
as 511 of them were in run-34 with every clock check passing, so the flow now names
``sg13g2_buf_4`` as the builder's cluster buffer (``flow/cts.tcl``). Trial trial3, the same
netlist with that option, stages from the clock trees on, and ``signoff run --only
parasitics,slack,clocks,electrical,power``:

.. list-table::
   :header-rows: 1

   * - Figure
     - record-09 (builder's sizes)
     - trial3 (size-4 clusters)
   * - workload power at slow, clock network
     - 47.27 mW, 13.41 mW
     - 45.91 mW, 12.14 mW
   * - setup at slow / hold at fast, func
     - +0.673 / +0.145 ns
     - +0.677 / +0.143 ns (worst hold over the modes +0.139 ns)
   * - clock tree check, slow / fast
     - passed
     - insertion 2.233 / 1.000 ns, skew 0.333 / 0.180 ns
   * - tree buffers (``clkbuf_*``) of size 4 / 8 / 16 in the final database
     - 388 / 614 / 114
     - 882 / 198 / 132

Trial3 passed parasitics, electrical, slack, power and clocks. The figures of the release's run are
given in its own record.
