clock-06: the branches behind the gates and the clock leaves (trial builds 1 to 19)
===================================================================================

Nineteen trial builds took the flow from the tree stage, or from synthesis where the netlist, the
constraints or an earlier stage changed, to the filled layout, each in a scratch clone of the work
tree with a build folder of its own. Each was judged by ``signoff run signoff/prospero.toml --only
slack,clocks,power`` on its own output folder and by the project's clock tree and hold-share checks
on that run's parasitics. Trials 1 to 6 used release 1.5's netlist, and from trial 7 on the netlist
and constraints of this release (the host merge's equal refusal count, ``scan_en`` timed in the test
modes). The clock check failed on port skew in ``shift`` in every trial from 3 on, because the
chain ends in ``signoff/prospero.toml`` were release 1.5's; the other items of that check were
read. Release 1.5 (run-26) had a skew of 0.299 ns with 541 leaf buffers, 1,094,268 um2 of cells,
17.91 mW of clock network and a workload of 48.66 mW.

.. list-table:: Trial builds; skew at the slow corner from the clock tree check, power of the functional workload, least setup slack in ``func`` at the slow corner and least hold over the three modes at the fast corner
   :header-rows: 1

   * - Trial
     - Change
     - Skew (ns)
     - Cell area (um2)
     - Clock (mW)
     - Workload (mW)
     - Setup (ns)
     - Hold (ns)
   * - trial
     - change
     - skew slow
     - cell area
     - clock mW
     - power mW
     - func setup
     - least hold
   * - 1
     - release 1.5's netlist; the builder's own root cell behind each gate, no leaf pass
     - 0.361
     - 1,063,168
     - 14.52
     - 45.20
     - +0.745
     - +0.147
   * - 2
     - one buffer behind each gate of at most eight pins, the gate as the builder's leaf
     - 0.471
     - 1,054,377
     - 14.93
     - 45.62
     - +0.634
     - +0.147
   * - 3
     - as 2, and the chain order by gate
     - 0.454
     - 1,048,259
     - 14.95
     - 45.63
     - +0.694
     - +0.143
   * - 4
     - as 3, and repair_clock_tree after the builder
     - 0.451
     - 1,046,827
     - not read
     - not read
     - not read
     - not read
   * - 5
     - as 3, and repair_clock_tree on the routed wires in the functional pass
     - 0.460
     - 1,046,185
     - not read
     - not read
     - not read
     - not read
   * - 6
     - as 3; in the functional pass late gates one level up and early gates padded, one round
     - 0.421
     - 1,049,487
     - not read
     - not read
     - not read
     - not read
   * - 7
     - release 1.6's netlist and constraints; the gate's buffer as the builder's leaf, no leaf pass
     - 0.389
     - 1,057,882
     - 16.46
     - 47.09
     - +0.696
     - +0.146
   * - 8
     - as 7, and release 1.5's leaf buffers at an aim of 0.16 ns
     - 0.328
     - 1,065,577
     - 18.53
     - 49.19
     - +0.697
     - +0.146
   * - 9
     - as 7, placement without its own resizing
     - not read
     - 1,067,515
     - not read
     - not read
     - not read
     - not read
   * - 10
     - as 7, late gates up and early gates padded
     - 0.359
     - 1,058,281
     - 16.48
     - 47.11
     - +0.695
     - +0.146
   * - 11
     - the gate as the builder's leaf, late gates up and early gates padded
     - 0.498
     - 1,053,998
     - 15.20
     - 45.85
     - +0.624
     - +0.121
   * - 12
     - as 11 in two rounds, buffers behind gates sized instead of moved
     - 0.447
     - 1,053,185
     - not read
     - not read
     - not read
     - not read
   * - 13
     - two rounds, up to two pads towards the middle of the aim of 0.14 ns
     - 0.342
     - 1,056,543
     - 15.98
     - 46.64
     - +0.687
     - +0.132
   * - 14
     - as 13, and placement that spends slack for area
     - 0.582
     - 1,053,865
     - 14.75
     - 45.31
     - +0.588
     - +0.080
   * - 15
     - three rounds with the functional hold repair after each, buffers size 2 up to 150 um
     - 0.358
     - 1,057,411
     - 16.11
     - 46.72
     - +0.648
     - +0.148
   * - 16
     - as 15 with an aim of 0.12 ns and free leaf buffers of size 4 in every round
     - 0.379
     - 1,063,311
     - 17.36
     - 47.96
     - +0.517
     - +0.146
   * - 17
     - as 15, free leaves padded only where they stay before the latest free leaf
     - 0.336
     - 1,056,668
     - 16.10
     - 46.71
     - +0.639
     - +0.148
   * - 18
     - as 17, free leaf buffers of size 8 in every round and an aim of 0.13 ns
     - 0.321
     - 1,058,381
     - 16.96
     - 47.59
     - +0.638
     - +0.146
   * - 19
     - as 18, fanout trees of scan_en and the core reset and a functional hold margin of 0.10 ns
     - 0.306
     - 1,051,321
     - 15.77
     - 46.42
     - +0.698
     - +0.144

The builder's own root cell
---------------------------

Without ``-root_buf`` the builder sized the cell behind each gate by its load (trial 1), which took
14,000 um2 and 3.4 mW off the clock network but left two cells behind most gates and a skew of
0.361 ns before any leaf buffer.

One buffer behind each gate
---------------------------

The gates' registers lie wide apart: at placement the median span of a gate's registers was 120 um
and one in five spanned more than 200 um, so a gate alone would pass the clock-pin slew limit and a
buffer at the registers' median is needed. With that buffer kept out of the builder and the gate as
its leaf (trial 2), the clock cells fell to 30,700 um2 and the workload to 45.6 mW, but the builder's
estimate of the time behind each leaf gate missed by up to 0.15 ns either way on the routed wires:
gated leaves lay from 2.51 to 2.81 ns against 2.57 to 2.75 ns for the free ones (trial 3, from the
clock port). The builder's own tree repair after the tree and on the routed wires (trials 4 and 5)
did not close that spread.

Giving the builder the buffer as its leaf (trial 7) balanced better at placement (113 ps by the
builder) but made the free branches deeper, and the clock network took 1.5 mW more than with the
gate as the leaf (16.5 against 15.0 mW), so the gate stays the leaf.

Chain order
-----------

With each gate's flops one after another in their chain, the chain paths see no skew between leaves
inside a gate's slice. Hold buffers fell from 1,903 (trial 2) to 1,144 (trial 3), and those on chain
paths from 1,370 in release 1.5 to 338 (trial 15).

Leaf corrections on the routed wires
------------------------------------

Release 1.5's leaf buffers after the driver (trial 8) took the skew to 0.328 ns with 290 buffers,
but each switches in every cycle and the workload rose to 49.2 mW. The functional ECO pass now
corrects the gated leaves, which hold the extremes, at almost no power: a late gate's clock pin
moves one level up the tree, and a gate takes up to two ``sg13g2_buf_1`` before its own buffer,
which switch only while it is open. Sizing the gate's buffer instead (trial 12) moved a leaf by
under 0.03 ns, too little. One round (trials 6, 10, 11) overshot, because the moves change the load
of the nets they join; three rounds with fresh extraction between them converge (trial 15: 11, 4
and 1 moves and 80, 29 and 1 pads). Free leaves that are padded in every round push the latest leaf
up and the rounds chase it (trial 16, 0.379 ns); a free leaf is therefore padded only where its
latest pin stays before the latest free leaf. The ECO pass's arrivals agree with sign-off's on the
final database to 0.014 ns (standard deviation, trial 12).

The hold repair after each round keeps func hold, which the later rounds had cut to +0.132 ns
(trial 13), and at a margin of 0.10 ns in the functional passes it leaves +0.144 ns over all modes
with 943 hold buffers (trial 19) against 1,278 at 0.12 ns (trial 15).

Fanout trees
------------

Placement's repairs built the trees of ``scan_en`` and of the core reset for fanout alone, since
both are constant in the functional timing: 1,541 and 1,174 cells with inverter pairs and chains up
to 22 cells deep. Built again from their sinks in groups of eight by place, they take 1,326 and
1,001 buffers in four levels (trial 19). The area they save is small, about 1,400 um2, since
repair of load and slew follows them as before; their gain is the depth of ``scan_en``, which the
test modes now time.

Rejected
--------

Placement without its own resizing (trial 9) left the repairs after it to add more cells, 1,067,515
um2. Placement that spends slack for area (trial 14) cut the area by 3,000 um2 but broke func setup
and hold. A spare pitch of 250 um left the count at 88 clusters, because the tiles round the changed
units set it.

Not checked
-----------

The trial builds were not taken to DRC, LVS, IR drop, the testbench on the netlist or equivalence,
and their power and slack were read only where the table gives them. Trials 4 to 6, 9 and 12 were
judged by skew and area alone. Trial 19 ran on 6 threads, and its power check failed on a buffer and a
net of one name in the fanout trees, since mended; the same flow on 8 threads gave the same cell
area and the same messages of the ECO pass, and its power and slack are the ones in the table.
