Prospero-RPM integration notes
==============================

Prospero-RPM is a flat chip of 2,440 um by 2,440 um in IHP SG13G2, with 82 pads on four sides, a seal ring and fill.
It goes on the payload board between the payload processor and the two switch planes, in the place of the part whose pinout it keeps.
These notes give what the board and the tester must provide, how the part is brought up and tested, and what the hand-off views contain.
Pins, timing and registers are defined in the Prospero-RPM interface and the Prospero-RPM specification.


Supplies and pads
-----------------

The core runs from ``VDD`` at 1.2 V nominal and is timed from 1.08 V (slow corner) to 1.32 V (fast corner).
The I/O cells run from ``IOVDD`` at 3.3 V nominal, timed from 3.0 V to 3.6 V.

=========  =====  =====================================================
Supply     Pads   Place
=========  =====  =====================================================
``VDD``    5      one on each of the west, north and east sides, two on the south
``VSS``    5      beside each ``VDD`` pad
``IOVDD``  4      one per side
``IOVSS``  4      one per side
=========  =====  =====================================================

All supply pads must be bonded.
The IR figures below assume all five core pairs connected, and a missing pad voids them.
The pad order of each side is given in the Prospero-RPM specification, section Pins and pad ring.
Bond pads are 70 um squares whose centres lie 105 um inside the die edge.
Signal pads follow each other at 80 um, and a supply pad is 86 um from its neighbours because of the I/O fillers beside it.
The centres of the supply bond pads are listed below, from the die's lower left corner, and those of every pad are in the LEF view.

=========  ==================================================================================
Supply     Bond pad centres (um)
=========  ==================================================================================
``VDD``    (105, 1178) W, (1178, 2335) N, (2335, 1262) E, (572, 105) S, (1896, 105) S
``VSS``    (105, 1264) W, (1264, 2335) N, (2335, 1176) E, (704, 105) S, (2028, 105) S
``IOVDD``  (105, 2075) W, (2075, 2335) N, (2335, 365) E, (1048, 105) S
``IOVSS``  (105, 366) W, (366, 2335) N, (2335, 2074) E, (1392, 105) S
=========  ==================================================================================

All transmit pins drive 16 mA cells sized for 10 pF each.
A board trace with more than 10 pF slows the clock-to-out beyond the 12 ns budget.
The views give each signal pin the load of its pad cell, 0.244 pF on an input at the slow corner, and leave out the bond pad metal on the board's side of the pad pin.


Board clock and sync
--------------------

The board clock source feeds ``clk`` of the part, the host and both planes with one 133.3 MHz clock.
It also drives ``sync``, high for one cycle in every four, launched with the same edge as the port data.
The board must keep ``sync`` within 0.5 ns of the clock edge at the part's pin, and the data windows of the Prospero-RPM interface, section Pin timing, include any skew of the board clock between the senders and the part.
All port timing counts from the clock edge at the ``clk`` pin.

The part locks its slot phase at the first ``sync`` after a core reset and keeps ``sync`` running from then on.
A ``sync`` that moves or goes missing is reported (STATUS bit 7 and counter 0x001B).
The part follows a moved ``sync`` only at a slot in which all its ports are idle, so a board that changes the slot phase must first stop traffic.

``spi_sclk`` is independent of ``clk`` and at most 10 MHz.
``scan_clk`` and ``scan_en`` are used only on the tester.
On the flight board ``test_mode``, ``scan_en`` and ``scan_clk`` are tied low.


Reset and time to ready
-----------------------

``rst_n`` is asserted asynchronously and released through a synchronizer on the core clock, so ``clk`` must be running when it rises.
Hold ``rst_n`` low until both supplies and ``clk`` are stable, and for at least one core cycle in any case.

After ``rst_n`` rises, the part takes the steps below.

=============================  ===========  ==============================================
Step                           Cycles       Ends with
=============================  ===========  ==============================================
reset synchronizer             2
sweep of the memories          256          STATUS bit 9, SPI accesses accepted
quiet period                   16,384       STATUS bit 8, ports open once ``sync`` is locked
total                          16,642       124.8 us at 133.3 MHz
=============================  ===========  ==============================================

Until STATUS bit 9 is set, SPI reads return 0xDEAD and writes are lost, so software polls STATUS until it reads a value other than 0xDEAD with bit 9 set.
The quiet period keeps out responses to requests sent before the reset.
It covers planes whose round trip is below 123 us, and DRAIN_TIMEOUT must exceed the same round trip in operation.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock domain has a reset of its own, and a reset of one leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - Domain
     - Reset
     - Effect in the domain
     - Seen from the other domain
   * - core
     - ``rst_n`` low
     - Every core flop is reset, the transmit pins go idle (FRAME low, data 0x00), the receive ports close, and requests in flight are dropped without a response.
     - The SPI shift logic goes on. Reads return 0xDEAD and writes are discarded until STATUS bit 9 is set, and a command held across the reset is neither repeated nor applied.
   * - SPI
     - ``spi_cs_n`` high
     - The SPI shift logic is cleared at any bit, and the held request state is kept.
     - The packet ports are not affected. A read that had already crossed to the core completes there without effect.

The host must treat its outstanding requests as lost after a core reset.
The scan clock domain runs only in test mode, which is left through a core reset (see Test procedure).


Switch planes and destinations
------------------------------

The part relies on the planes and the destinations behind them for part of its ordering and its duplicate filtering.
They must behave as the Prospero-RPM specification assumes in its section What the design assumes of the planes.
A path that the part has failed must stop delivering, a path must deliver in order and deliver nothing behind a packet that it has lost for the same destination, and no path may deliver a packet twice.
A destination that is sent redundant writes must drop the second copy of a write that it has already applied.
DRAIN_TIMEOUT must exceed the longest round trip through either plane.


SPI bring-up
------------

After a core reset the route tables are empty, so all host requests are answered with status 0x0003 until software has installed a table.
The sequence below brings the part into service.

1. Poll STATUS (0x0003) until bit 9 is set, and read ID (0x0000), which must be 0x5250.
2. Write CONTROL (0x0001) with bit 0 clear (0x0012). Probes are enabled at reset, and a probe sent before the ports open has its answer discarded and counts as a miss, which can fail a path before the part is ready.
3. Write OWN_ID (0x0004) with the part's device ID, which probes carry as their source.
4. Where the planes need it, write the timeouts. DRAIN_TIMEOUT must exceed the planes' longest round trip, REQUEST_TIMEOUT must be shorter than the host's own timeout, and PROBE_TIMEOUT must be shorter than PROBE_INTERVAL.
5. Write the standby table (0x1000 + destination) for each destination in use, with the plane in bits 1:0 and the probed bit 2 set for destinations that the part should watch.
6. Write COMMAND (0x0002) with bit 0 set, and poll STATUS until bit 1 is clear. ROUTE_ACTIVE (0x1100 + destination) now reads back the table.
7. Write the standby table again with the routes to use after a plane failure. With CONTROL bit 1 set, a plane failure swaps this table in, and a standby table left empty would then refuse every request.
8. Poll STATUS until bits 8 (ready) and 6 (slot timer locked) are set, and write COMMAND bit 1 to clear the counters.
9. Write CONTROL with the wanted options. Its reset value 0x0013 has probes enabled, automatic swap on, and redundant sending on for entries that say both.

The host may send from then on.
Probes start at the next probe sweep after step 9, which finds the probed bits in the active table.

Service
~~~~~~~

STATUS bits 2 to 5 show failed planes and replays in progress, and HEALTH_LOW and HIGH (0x1200 and 0x1300 + destination) show the miss counts and failed paths of each destination.
A plane that has failed stays failed until the restore sweep that follows software's write of COMMAND bit 2 (plane A) or bit 3 (plane B) after repair has ended, about 3,072 cycles later.
Restoring a plane does not move traffic back by itself, and software does that with a new standby table and a swap.
A plane can be taken out of service by setting CONTROL bit 2 or 3, which replays its unanswered requests on the other plane, and is put back by clearing the bit.
The replay assumes that a failed plane delivers nothing after the failover, and a healthy plane taken out by command still delivers what it holds, which could then reach a destination behind a replay.
To take a working plane out of service, software therefore first swaps in a route table that avoids it, sends each moved destination a read and waits for its answer, then waits REQUEST_TIMEOUT + DRAIN_TIMEOUT + 10 ticks (114 ticks, 219 us, at the reset values), and only then sets the CONTROL bit, so that nothing is left to replay.
The read is needed because a packet that follows a posted packet keeps the planes of the posted one until a packet that expects a response has been answered (Prospero-RPM specification, Ordering), so without it a destination that receives only posted packets or host responses would still be sent them on the plane that is about to be taken out.


Test procedure
--------------

On the tester the part is a scan test object of 8,735 scan flops in 16 chains (release 1.5).
With ``test_mode`` high the SRAMs are disabled, the synchronizers are bypassed, ``rst_n`` drives every flop's reset directly, and ``scan_clk`` clocks all four groups and the SPI shift logic.
The SRAMs are not covered by scan and have no BIST access at the pins.
A test that goes on in functional mode leaves test mode through a core reset, as the Prospero-RPM specification, section Test mode and scan, requires, and then configures the part again.

A test runs as follows.

1. With ``clk`` and ``scan_clk`` low, raise ``test_mode`` and keep it high for the whole test. ``clk``, ``sync``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` and the receive pins that carry no scan-in are held at constant levels.
2. Hold ``rst_n`` high while shifting and capturing. A low ``rst_n`` clears every flop, and all scan-out pins then read 0.
3. Shift with ``scan_en`` high, one bit per ``scan_clk`` period into each chain. A pattern takes 546 periods, and the chain of 545 flops is padded with one leading bit (release 1.5).
4. Capture with ``scan_en`` low for one or more periods. All four groups then clock on the same edge. The 530 clock gates follow their enables in capture, so a register behind a gate loads only where its enable, computed from the shifted-in state, is high, and keeps its scan data otherwise; a pattern generator must model the gates, which are open in every shift cycle.
5. Shift the response out while the next pattern is shifted in.
6. Leave test mode through a core reset. With ``clk`` and ``scan_clk`` low, take ``test_mode`` low, and hold ``rst_n`` low for at least one core cycle with ``test_mode`` low and ``clk`` running. ``rst_n`` may already be low when ``test_mode`` falls, or be pulsed low afterwards.

Every flop holds scan data when ``test_mode`` falls, and until ``rst_n`` rises again the pins carry no meaning and the transmit pins can change at any edge.
From the rise of ``rst_n`` the part starts as after any core reset, ready 16,642 cycles later, and its registers and route tables must be written again as under SPI bring-up.
The reasons are given in the Prospero-RPM specification, section Test mode and scan.

Shift groups and stagger
~~~~~~~~~~~~~~~~~~~~~~~~

In shift, group k clocks k stagger steps after group 0, and each step is six ``sg13g2_dlygate4sd3_1``, about 3.6 ns at the slow corner and 1.56 ns at the fast corner.
Each chain stays inside its group, so no shift path crosses groups, and ``scan_en`` can change in any period, 16 to 18 ns after the ``scan_clk`` edge like the other inputs, because each group's clock switch changes over only while its clock is low. The scan clock must be high for no more than 10 ns of its 25 ns period, so that group 3's last shift pulse ends before the capture pulse reaches its switch.

=====  ============  ==========  =======================  ========================  =========================
Group  Quadrant      Chains      Scan-in pins             Scan-out pins             Shift clock behind group 0
=====  ============  ==========  =======================  ========================  =========================
0      south-west    0 to 3      ``h_rxd[0]`` to ``[3]``  ``h_txd[0]`` to ``[3]``   none
1      north-west    4 to 7      ``h_rxd[4]`` to ``[7]``  ``h_txd[4]`` to ``[7]``   one step
2      north-east    8 to 11     ``a_rxd[4]`` to ``[7]``  ``a_txd[4]`` to ``[7]``   two steps
3      south-east    12 to 15    ``b_rxd[4]`` to ``[7]``  ``b_txd[4]`` to ``[7]``   three steps
=====  ============  ==========  =======================  ========================  =========================

Group 3 clocks about 14 ns after the ``scan_clk`` pin at the slow corner.
Chain 4 holds 545 flops and the others 546 (run-26).
The least separation between the latest clock of one group and the earliest of the next is 1.235 ns at the fast corner against the specification's 1 ns (run-26).

Tester timing
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``scan_clk``
     - 25 ns period, high for 10 ns
   * - input drive (scan-in, ``scan_en``, ``rst_n`` and other inputs)
     - 16 to 18 ns after each rising edge of ``scan_clk``
   * - output strobe (scan-out)
     - 23 ns after the rising edge, 2 ns before the next one
   * - load on each scan-out pin
     - 10 pF

The input and strobe times lie outside the spread of the four groups at both corners.
The constraints of the ``shift`` and ``capture`` modes state the same timing, and the document Timing constraints derives it.

Chain order file
~~~~~~~~~~~~~~~~

The chain order is the hand-off view ``prospero_chip.chains``, a text file of one header line per chain followed by its flops in shift order.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Meaning
   * - ``chain 9 group 2 length 546 scan_in a_rxd[5] scan_out a_txd[5]``
     - chain number, shift group, number of flops, and the chip pins at its two ends
   * - two spaces and an instance name
     - One flop. The flop nearest the scan-in pin comes first, and the flop that drives the scan-out pin last.

Instance names are those of the final netlist, written without Verilog's escape (``u_core.u_spi_slave.miso_out$_DFF_NN0_``).
At each shift edge the first flop takes the bit on the scan-in pin, and every other flop the bit of the flop before it.
No chain inverts its data.
The first flop of chain 0 is the SPI ``miso`` flop, which takes its bit at the falling edge of the scan clock, half a period after the other flops and before the tester changes its inputs, so the chain still shifts one bit a period.

The file is traced in the final database from each scan-out buffer back through the repair buffers to its scan-in pad, and must agree flop for flop with the order that stitching wrote, with every flop on its group's clock.
It is then checked by the scan shift simulation of the hand-off netlist, in which a monitor compares every listed flop with the one before it after every shift (``make views-check``).
The same simulation fails on the file with two neighbours of chain 9 swapped (``make views-check-bad``), which the scan shift simulation without the monitor passed, because it reads only the lengths and pins (record views-01).


Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views`` and runs the chain order check.
``FINAL_DIR`` names the final folder of another build, whose database is then read as it stands.
Each mode and each corner is written in a session of its own, so that no view takes another's libraries or constraints.
The folder also holds ``origin``, which names the database, its date and the commit of the scripts, and ``SHA256SUMS``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - View
     - How it is made
     - What it leaves out
   * - ``prospero_chip.gds``
     - a copy of the flow's final GDS, the routed chip merged with the kit's cells, pads and SRAMs, the seal ring and all fill
     - Nothing. The sign-off command's DRC takes the kit's pads, bond pads and SRAMs as black boxes; the cut-window DRC check runs the kit's main and extra rules around them (runs drc-cut). The kit's extra rules over the whole die, which the release bars leave out at this size, passed on run-34's and run-35's GDS with the kit's cells as black boxes (drc-extra-08, drc-extra-09).
   * - ``prospero_chip.v``
     - written from the final database by the router
     - fill, decap, pad-ring filler, corner and bond pad cells, and all supply connections, since the supplies are no ports of the netlist
   * - ``prospero_chip.chains``
     - traced in the final database and checked as described under Chain order file
     - nothing of the chains, and the SRAMs are not scanned
   * - ``prospero_chip.lef``
     - an abstract of the whole die, written by the router, with each signal pin on its bond pad on Metal5 and each supply on the bond pads of its pads on TopMetal2
     - everything inside the die, which it blocks on every layer
   * - ``prospero_chip_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - each mode's constraints as the timer reads them on the routed chip, with propagated clocks, and the driving cells and 10 pF loads that model the board or the tester
     - the reasons for the exceptions, which the document Timing constraints gives, since the timer writes every object list out in full
   * - ``prospero_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one cell for the chip, timed in ``func`` on the extracted parasitics, from ``func.sdc`` without its driving cell, which the model would otherwise count into every arc
     - the test modes, the path exceptions that end at the pins, among them the multicycle paths to the transmit pins, which the integrator applies from the SDC, and the board's driver and load
   * - ``prospero_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the parasitics of every routed net with coupling, extracted from the final database with the kit's extraction rules
     - The 64 nets between the bond pads and their pad cells, whose pin shapes the extraction would take as about 1.6 pF of wire each, so the timer sees the pad cells' pin loads there. The three files carry the same values, because the rules hold a single process model.

=======  =======  =========  ===========  ====================
Corner   ``VDD``  ``IOVDD``  Temperature  SRAM model
=======  =======  =========  ===========  ====================
slow     1.08 V   3.0 V      125 C        1.08 V, 125 C
typ      1.20 V   3.3 V      25 C         1.20 V, 25 C
fast     1.32 V   3.6 V      -40 C        1.32 V, -55 C
=======  =======  =========  ===========  ====================

The SRAMs appear in every view through the kit's abstracts, a LEF outline with pins and blockages and a Liberty model, so any figure that rests on them is an estimate.
That covers the timing of paths into and out of the SRAMs inside the Liberty views, the capacitance of wires that run into or over an SRAM, and the SRAMs' share of the IR maps.
The output pads' Liberty limit of 2.1 pF lies below the 10 pF board load, and the pads' tables, which reach 15 pF, give the timing into that load.

The views of record (views-07) were written in 3 min 45 s on 4 threads from the final database of run-26, the release 1.5 build, and the chain order check passed on them (8,735 flops in shift order, 28,782,087 bits over 3,289 shifts).
The views were not timed against sign-off on this layout. On run-13's layout (views-01) the worst setup path read 0.63 ns of slack on the views, against 0.69 ns on sign-off's parasitics.


IR maps
-------

The maps show the static drop of each rail over the die at the load of each workload, one pixel for 10 um, with the worst pin crossed and the supply pads as black squares.
The functional workload (all ports saturated, probes running, a full replay in progress) comes from sign-off's voltages, and the shift workload (random data through every chain at 40 MHz) from the project's own shift analysis.
``make ir-maps`` draws them, with ``SIGNOFF_OUT`` naming the sign-off output folder, and stops on a missing or unreadable voltage file.
Static drop is proportional to the load, so the figure at 1.25 times the load is 1.25 times the drop.
All figures are estimates, because the SRAMs draw their current at the pins of their abstracts.

.. list-table::
   :header-rows: 1
   :widths: 11 7 16 30 11 7 18

   * - Workload
     - Rail
     - Worst at the load
     - Where
     - At 1.25 x load
     - Limit
     - Run
   * - functional
     - ``VDD``
     - 3.26 mV (0.271%)
     - (1207, 1232) um, at a group tree's root buffer near the core centre
     - 0.339%
     - 2%
     - sign-off of run-26 (release 1.5)
   * - functional
     - ``VSS``
     - 3.42 mV (0.285%)
     - (1581, 1092) um, at a filler cell east of the core centre
     - 0.356%
     - 2%
     - sign-off of run-26 (release 1.5)
   * - shift
     - ``VDD``
     - 7.37 mV (0.614%)
     - (1318, 665) um, at an SRAM wrapper's clock gate south of the core centre
     - 0.768%
     - 2%
     - shift analysis of run-26 (release 1.5)
   * - shift
     - ``VSS``
     - 7.56 mV (0.630%)
     - (1604, 1743) um, at a clock buffer north-east of the core centre
     - 0.787%
     - 2%
     - shift analysis of run-26 (release 1.5)


.. figure:: ir_func_vdd.png
   :width: 340

   ``VDD``, functional workload (sign-off of run-26)

.. figure:: ir_func_vss.png
   :width: 340

   ``VSS``, functional workload (sign-off of run-26)

.. figure:: ir_shift_vdd.png
   :width: 340

   ``VDD``, shift workload (shift analysis of run-26)

.. figure:: ir_shift_vss.png
   :width: 340

   ``VSS``, shift workload (shift analysis of run-26)


Spare cells
-----------

From release 1.4 on, the layout holds clusters of spare cells for fixes that change metal layers only, 89 of them in release 1.5, placed by the base flow.
Each cluster holds two inverters, a buffer, two NAND and two NOR gates, an AOI and an OAI gate, a multiplexer and a reset flop, with one low and one high tie cell, as the Prospero-RPM specification gives in its section Spare cells.
There are 57 clusters on a 200 um grid over the core and 32 more where the health monitor and the units changed in release 1.3 are densest.

Every spare carries the prefix ``spare_`` followed by its cluster number, so ``spare_065_mux2_0`` is the multiplexer of cluster 65.
The flow writes ``spares.txt`` into its folder (``build/flow``), with each cluster's number, kind (``grid`` or ``dense``) and the centre of its tile in um.
The placed position of each cell is in the final DEF and in the netlist of the hand-off views, where the spares appear as ordinary instances with their inputs on ``spare_NNN_low`` or ``spare_NNN_high`` and their outputs open.

A change made with the spares follows these steps.

1. Choose the cluster nearest to the logic to be changed from ``spares.txt``.
2. Take each spare input that the change needs off its tie net and connect it to the functional net, and connect the output to its load. Inputs that stay unused keep their tie.
3. Before a spare flop is used, connect its ``CLK`` to a leaf clock net of the group tree that serves its neighbours, and its ``RESET_B`` to the core reset net. The flop is not on a scan chain, so the change loses scan coverage of that flop unless it is also stitched.
4. Clear dont_touch on the cells and nets that change, route only the changed nets, and rerun the whole sign-off on the result.

The metal fill covers the free rows around the spares and must be removed before the change and made again afterwards, or the router finds no access to the spares' pins.
The router also reroutes some neighbouring wires when it connects cells. When the spares were placed in run spares-01, it redrew 294 existing nets, 27 of them clock nets, and a metal-only change should expect the same unless the untouched nets are held.


Sign-off status
---------------

Release 1.5 is signed off. It is release 1.4's function on a new base layout with 436 more clock gates on the register banks (Prospero-RPM specification, section Clock gates). The sign-off of a clean build (run-26) and the release run on that build (release-6) both ended SIGNOFF PASS with 30 checks passed and nothing pending, and the project's own checks passed on the same database.
The thinnest margins are the skew at the slow corner, 0.299 ns against the release's goal of 0.30 ns and the specification's limit of 0.6 ns, hold at the fast corner, 147 ps in every mode, and setup in ``func`` at the slow corner, 653 ps (run-26).
The engineering-change flow stands on release 1.5's database: without a patch in ``eco/`` it leaves the database as it is (eco-03), and a change adds its cells in free sites or on the spare cells listed above.
Release 1.4 (run-25 and release-5, commit e78ca26) and release 1.3 (run-21 and release-4, commit 40a445f) stay buildable from their commits.
Release 1.2 (run-19 and release-3, commit f634c8d) and release 1.1 (run-18 and release-2, commit 9f9f48f) stay buildable from their commits.
