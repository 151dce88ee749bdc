size-06: area trials on release 1.8's netlist
=============================================

Run-32 left 1,073,827 um2 of standard cells against the goal of 1,050,000 um2. Each trial below
rebuilt release 1.8's RTL (aeb8e93) from synthesis, or from the floorplan where synthesis was not
changed, to the GDS on 8 threads with one change, and was read from the final DEF (standard cells
less fill, decoupling and antenna cells) and from the flow's last setup estimate, which reads about
0.1 ns below sign-off. The base rebuild gave a final DEF byte-equal to run-31's.

The layout adds about 117,000 um2 to the netlist after the scan swap (956,283 um2): 52,000 um2 of
buffers from the repairs during global placement, 24,800 um2 of clock tree, 12,300 um2 of spares,
10,200 um2 in the ``scan_en`` tree and 7,600 um2 in the reset tree, 10,000 um2 of hold buffers and
9,300 um2 of fanout buffers. Most repair buffers split nets of more than eight loads (the kit's
fanout limit): of 7,121 left after detailed placement, 5,700 drive four to eight loads. The 8,660
scan flops alone take 550,000 um2.

.. list-table:: Trials on release 1.8's netlist
   :header-rows: 1

   * - Trial
     - Change
     - Cell area
     - Setup estimate
     - Reading
   * - base
     - none
     - 1,073,697 um2
     - +0.545 ns
     - equal to run-31
   * - t1
     - ``set_opt_config -spend_slack 1`` before global placement
     - 1,067,965 um2
     - +0.351 ns
     - the slack given away was not won back by the later repairs, so the setup goal is lost
   * - t2
     - no repair during global placement (``-keep_resize_below_overflow 0``)
     - none
     - none
     - the detailed placement stage stops: the fanout trees of ``scan_en`` and the reset expect the repair's buffers
   * - t3
     - ``sg13g2_buf_2`` in the tree builder's list
     - 1,083,630 um2
     - +0.665 ns
     - more repair buffers after a different placement
   * - t4
     - synthesis shares tie cells, eight pins to a buffer
     - 1,070,679 um2
     - +0.636 ns
     - the repair before detailed placement still gives each SRAM pin its own tie cell (1,060 added), so the change only drew a new placement
   * - t6
     - a script shares the SRAM pins' tie cells, eight to a cell, after that repair
     - 1,071,256 um2
     - +0.578 ns
     - the tree stage's repair split them again (914 added)
   * - t7
     - synthesis at high effort
     - 1,072,967 um2
     - +0.509 ns
     - 50,035 cells at synthesis against 51,472, but the layout's buffers take most of the gain back
   * - t8
     - synthesis with the goal of area
     - 1,073,697 um2
     - +0.545 ns
     - the netlist is byte-equal to the base
   * - t9
     - repair during global placement only at the second overflow
     - 1,074,624 um2
     - +0.538 ns
     - no gain
   * - t10
     - power and area recovery to a setup margin of 1.0 ns after the tree
     - 1,075,197 um2
     - +0.673 ns
     - no gain
   * - t11
     - clock gates beside their buffers (clock-08)
     - 1,071,309 um2
     - +0.661 ns
     - kept for the skew, not for the area

None of the trials comes within 20,000 um2 of the goal, and the spread between them (about
5,000 um2 either way) is that of a new placement rather than of the change. The gap lies in the
netlist's growth and in the buffers that the fanout limit and the test trees need. The area goal
stays open in ``signoff/pending``. Spares (1.37% of placed cells against a floor of 1%) could give
about 3,000 um2; that was not tried.
