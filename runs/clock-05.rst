clock-05: the clock tree of release 1.5 by kind and group
=========================================================

Release 1.5's signed-off layout (run-26) was read as it stands, before any change to the flow, to
find where the gated tree spends its cells, depth, power and hold buffers. Apart from the tree
builder's own messages, every figure below comes from two commands on copies of run-26's files in a build folder of their own:

* ``make clock-structure CLOCK_BUILD=<build> TOOL_THREADS=4`` read ``flow/6_1_fill.odb`` and the
  DEF of every stage, with no timing (``checks/clock_structure.tcl``).
* ``make power-breakdown POWER_BUILD=<build>`` read sign-off's ``report.json``, ``power/instances.tsv``
  and the views netlist (``tests/power/power_breakdown.py``).

The build folder of run-26 holds the flow's files but no ``report.json``, no ``instances.tsv`` and
no ``views/``. These three were taken from the second sign-off of the same layout, whose
``6_1_fill.odb`` and final DEF are byte for byte those of run-26 and whose report gives the same
figures (48.656 mW, clock 17.913 mW, 1,094,268 um2 of cells). Its views netlist was written from
that final database.

The script found 8,651 register and 11 SRAM clock pins behind the four group selectors, and 530
gates::

    clock structure: 8651 register and 11 SRAM clock pins, 530 clock gates, in 6_1_fill.odb

Cells behind the gates
----------------------

Every one of the 530 gates drives an ``sg13g2_buf_16`` first. In 126 gates that root buffer drives
the register pins itself, and in the others one to four more levels follow. In 272 gates a leaf
buffer of the functional ECO pass (``clock_leaf_pad``, ``sg13g2_buf_8``) is the last cell.

.. list-table:: Gates by the cells between the gate's output and its register pins (the most common patterns)
   :header-rows: 1

   * - Cells after the gate
     - Gates
   * - buf_16, buf_8, ECO buf_8
     - 135
   * - buf_16
     - 126
   * - buf_16, ECO buf_8
     - 105
   * - buf_16, buf_8
     - 45
   * - buf_16, buf_4
     - 32
   * - buf_16, buf_8, buf_4
     - 12
   * - buf_16, buf_4, buf_4
     - 11
   * - 30 other patterns, most with two paths of different cells
     - 64

Counted by their longest path, 126 gates have one cell behind them, 187 two, 175 three, 39 four and
3 five.

.. list-table:: Gates by the clock pins behind them
   :header-rows: 1

   * - Clock pins per gate
     - Gates
   * - 5
     - 16
   * - 7
     - 2
   * - 8
     - 488
   * - 32
     - 24

Note that 24 gates drive 32 registers each, not eight, and so need a real sub-tree, while 506 gates
drive at most eight pins and could drive them from one leaf cell.

.. list-table:: Area of the cells behind the gates
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - sg13g2_buf_16
     - 548
     - 24,857.3
   * - sg13g2_buf_8 (tree builder)
     - 317
     - 7,477.1
   * - sg13g2_buf_4
     - 281
     - 4,078.8
   * - sg13g2_buf_8 (functional ECO pass)
     - 328
     - 7,736.6
   * - all behind gates
     - 1,474
     - 44,149.8
   * - the 530 gates
     - 530
     - 16,347.7

Depth of gated and free branches
--------------------------------

Depth counts the cells between the selector's output and the clock pin, the gate included. From the
``clk`` pad pin it also counts the two trunk buffers and the selector, three cells in every group.
No SRAM lies behind a gate, and group 3 holds no SRAM.

.. list-table:: Depth in cells, min / max / mean, from the selector and from the pad pin
   :header-rows: 1

   * - Group
     - Branch
     - Register pins
     - From the selector
     - From the pad pin
   * - 0
     - gated
     - 1,000
     - 8 / 9 / 8.06
     - 11 / 12 / 11.06
   * - 0
     - free
     - 1,100
     - 8 / 10 / 8.07
     - 11 / 13 / 11.07
   * - 1
     - gated
     - 1,454
     - 7 / 8 / 7.75
     - 10 / 11 / 10.75
   * - 1
     - free
     - 729
     - 7 / 9 / 8.01
     - 10 / 12 / 11.01
   * - 2
     - gated
     - 976
     - 9 / 10 / 9.28
     - 12 / 13 / 12.28
   * - 2
     - free
     - 1,208
     - 9 / 10 / 9.34
     - 12 / 13 / 12.34
   * - 3
     - gated
     - 1,336
     - 8 / 9 / 8.76
     - 11 / 12 / 11.76
   * - 3
     - free
     - 848
     - 9 / 10 / 9.24
     - 12 / 13 / 12.24

.. list-table:: SRAM clock pins, all on free branches
   :header-rows: 1

   * - Group
     - SRAM pins
     - From the selector
     - From the pad pin
   * - 0
     - 7
     - 8 / 9 / 8.43
     - 11 / 12 / 11.43
   * - 1
     - 2
     - 8 / 8 / 8.00
     - 11 / 11 / 11.00
   * - 2
     - 2
     - 9 / 10 / 9.50
     - 12 / 13 / 12.50

A gated branch is not deeper in cells than a free one of its group. The tree builder balanced the
two by adding levels to the free branches, so the cost of the gate and its root buffer is paid in
every branch of the group, and the mean register pin lies 11 to 12 cells from the pad.

Power of the clock network
--------------------------

The table splits the report's clock group in the functional workload. The script stops unless the
parts add up to that group, and here they give 17.913 mW, as the report does.

.. list-table:: Clock network by part, functional workload, run-26
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
     - Share of the clock
   * - ``clk`` trunk buffers
     - 2
     - 0.079
     - 0.44%
   * - group trees (the builder's buffers not behind a gate)
     - 932
     - 13.045
     - 72.83%
   * - gates
     - 530
     - 1.120
     - 6.25%
   * - buffers behind gates
     - 1,146
     - 0.149
     - 0.83%
   * - leaf buffers of the functional ECO pass
     - 541
     - 3.409
     - 19.03%
   * - SRAM branches
     - 11
     - 0.074
     - 0.41%
   * - selectors, stagger steps, scan and SPI clocks
     - 75
     - 0.037
     - 0.21%
   * - total
     - 3,237
     - 17.913
     - 100%

Most of the clock power lies in the group trees, which switch every cycle, and in the ECO pass's
leaf buffers. Of those 541 leaf buffers 328 lie behind gates and 213 on free branches. Each drives a
whole leaf net, and together they take 3.4 mW, about a quarter of the group trees' power from a
quarter as many cells. The buffers behind the gates take little power, since the gates are mostly
closed, but their area and depth are paid in every group tree.

Hold buffers
------------

The repair names every hold buffer ``hold`` followed by a number in every stage and ECO pass, and no
later step renames them, so the script gives each buffer the first stage whose DEF holds its name.
It then classes the buffer by the clocking of the registers in its fan-in cone (launch) and in its
fan-out cone (capture), found through the logic up to registers, SRAMs and pads. This is a
structural class, not the path that the repair timed. A buffer whose launch and capture pairs fall
into more than one class is counted as mixed. The total agrees with the hold-share check of run-26
(2,261 buffers, 19,098 um2).

.. list-table:: Hold buffers by path class, and by the stage that added them
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - 4_1 cts
     - 4_2 shift
     - 4_3 capture
     - 5_1 groute
     - 5_3 eco
     - 5_4 eco capture
     - 5_5 eco shift
   * - free to gated
     - 2
     - 14.5
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
   * - gated to free
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - gated to gated, one bank
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - gated to gated, across banks
     - 1
     - 7.3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - free to free
     - 367
     - 3,514.5
     - 61
     - 0
     - 15
     - 59
     - 137
     - 95
     - 0
   * - chain into SI
     - 1,370
     - 10,454.6
     - 0
     - 20
     - 0
     - 0
     - 0
     - 1,166
     - 184
   * - to or from a port
     - 19
     - 272.2
     - 7
     - 0
     - 0
     - 11
     - 1
     - 0
     - 0
   * - another clock at one end (SPI or spare flops)
     - 7
     - 67.1
     - 0
     - 0
     - 2
     - 0
     - 0
     - 5
     - 0
   * - mixed
     - 495
     - 4,768.2
     - 48
     - 0
     - 23
     - 119
     - 172
     - 133
     - 0
   * - all
     - 2,261
     - 19,098.4
     - 116
     - 20
     - 40
     - 189
     - 310
     - 1,402
     - 184

The mixed buffers are 330 with launches from free and gated registers into a free register, 55 and
53 that also reach a port or another clock, 45 and 9 with launches from a free register and other
banks into a gated register, and 3 more. The stages 4_4 (spares) and 5_2 (route) added none.

Of the 2,261 buffers, 1,370 (10,455 um2, 55% of the hold area) pad scan chain paths into SI pins,
and 1,166 of these were added by the capture ECO pass. Gated registers appear as a capture in only
about 57 buffers. The hold buffers that rose from 635 in release 1.4 are therefore mostly chain
padding in capture, where the launching flop's group tree is as deep as the gated branches, rather
than buffers between a gate's bank and its neighbours.

The tree builder and the gates
------------------------------

The group trees are built by one ``clock_tree_synthesis`` call in ``flow/cts.tcl`` with
``-root_buf sg13g2_buf_16``, ``-buf_list`` of the sizes 4, 8 and 16, ``-sink_clustering_size 8``,
``-max_skew`` 0.12 ns (``CTS_MAX_SKEW``) and ``-apply_ndr half``. The builder's messages of run-26's
tree stage are kept in ``tools/logs/run-26_4_1_cts.txt`` and show the cause:

* The builder treats the output of each gate as a root of its own. Every one of the 530 gates got
  the root cell ``sg13g2_buf_16`` whatever its load, and a leaf level below it wherever the cluster
  size of eight or the slew aim of 83.6 ps at the registers asked for one.
* It balances a branch behind a gate against the rest of the tree, counting the gate's own delay,
  and reports that ``clk`` reaches a gate 909.3 ps before its last register. The free branches were
  therefore made as deep as the gated ones.
* It built 2,089 clock buffers on ``clk``, 1,477 of them at leaves, with a path depth of up to 14
  cells, and held its own estimate to 124.9 ps against the 120 ps limit. By its timer the registers
  of ``clk`` lie 425.4 ps apart with derates, which the ECO pass's 541 leaf buffers brought to the
  signed-off 0.299 ns.

``report_cts`` reports only on a tree built in the same session, and was not run because the tree
stage was not run again.

Not checked
-----------

* No flow stage, timing or sign-off was run. The depths are in cells, not in delay, and no arrival
  was read.
* The hold classes are structural. A buffer is classed by every register in its cones, not by the
  path that the repair timed in its own mode, so the mixed row holds buffers that one timed path
  would place in a single class.
* The power of the ECO pass's leaf buffers was not split between gated and free branches.
* The power split rests on sign-off's table of the second sign-off of the same layout and its views
  netlist, as said above, not on files of run-26's own build folder.
* The builder reports 8,663 sinks on ``clk`` and the script finds 8,662 clock pins behind the
  selectors. The one sink apart was not traced.
* No trial of another root cell, of leaf gates or of a tree without a buffer behind small gates was
  made.
