Prospero-RPM integration notes
==============================

Prospero-RPM goes on the payload board between the payload processor and the two switch planes, in the place of the part whose pinout it keeps.
These notes give what the board and its software must provide.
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
The core grid is designed for an IR drop of 1.6% per rail at the heaviest load with all five core pairs connected, and a missing pad voids that figure.
The pad order of each side is given in the Prospero-RPM specification, section Pins and pad ring.

All transmit pins drive 16 mA cells sized for 10 pF each.
A board trace with more load than that slows the clock-to-out beyond the 12 ns budget.


Board clock and sync
--------------------

The board clock source feeds ``clk`` of the part, the host and both planes with one 133.3 MHz clock.
It also drives ``sync``, high for one cycle in every four, launched with the same edge as the port data.
The board must keep ``sync`` within 0.5 ns of the clock edge at the part's pin, and the data windows of the Prospero-RPM interface, section Pin timing, include any skew of the board clock between the senders and the part.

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

A core reset in operation drops all requests in flight without a response, and the host must treat its outstanding requests as lost.
The SPI interface survives a core reset, and a command held across it is not executed twice.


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
2. Write OWN_ID (0x0004) with the part's device ID, which probes carry as their source.
3. Where the planes need it, write the timeouts. DRAIN_TIMEOUT must exceed the planes' longest round trip, REQUEST_TIMEOUT must be shorter than the host's own timeout, and PROBE_TIMEOUT must be shorter than PROBE_INTERVAL.
4. Write the standby table (0x1000 + destination) for each destination in use, with the plane in bits 1:0 and the probed bit 2 set for destinations that the part should watch.
5. Write COMMAND (0x0002) with bit 0 set, and poll STATUS until bit 1 is clear. ROUTE_ACTIVE (0x1100 + destination) now reads back the table.
6. Write the standby table again with the routes to use after a plane failure. With CONTROL bit 1 set, a plane failure swaps this table in, and a standby table left empty would then refuse every request.
7. Write CONTROL (0x0001) with the wanted options. Its reset value 0x0013 has probes enabled, automatic swap on, and redundant sending on for entries that say both.
8. Poll STATUS until bits 8 (ready) and 6 (slot timer locked) are set, and write COMMAND bit 1 to clear the counters.

The host may send from then on.
Probes start at the next probe sweep, and the first sweep after step 8 finds the probed bits in the active table.

Service
~~~~~~~

STATUS bits 2 to 5 show failed planes and replays in progress, and HEALTH_LOW and HIGH (0x1200 and 0x1300 + destination) show the miss counts and failed paths of each destination.
A plane that has failed stays failed until software writes COMMAND bit 2 (plane A) or bit 3 (plane B) after repair.
Restoring a plane does not move traffic back by itself, and software does that with a new standby table and a swap.
A plane can be taken out of service by setting CONTROL bit 2 or 3, which replays its unanswered requests on the other plane, and is put back by clearing the bit.
The replay assumes that a failed plane delivers nothing after the failover, and a healthy plane taken out by command still delivers what it holds, which could then reach a destination behind a replay.
To take a working plane out of service, software therefore first swaps in a route table that avoids it, waits REQUEST_TIMEOUT + DRAIN_TIMEOUT + 10 ticks (114 ticks, 219 us, at the reset values), and only then sets the CONTROL bit, so that nothing is left to replay.


Test mode
---------

On the tester, ``test_mode`` is held high for the whole test.
``rst_n`` then resets all flops directly, the memories are disabled, and ``scan_clk`` clocks all groups.

=====================================  =====================================================
Item                                   Value
=====================================  =====================================================
``scan_clk``                           25 ns period, high for 12.5 ns
input drive (scan-in, ``scan_en``)     16 to 18 ns after each rising edge of ``scan_clk``
output strobe (scan-out)               2 ns before the next rising edge
load on each scan-out pin              10 pF
shift                                  ``scan_en`` high, one bit per ``scan_clk`` period
capture                                ``scan_en`` low for one or more ``scan_clk`` periods
=====================================  =====================================================

In shift the four clock groups clock one stagger step apart, and the last group clocks about 14 ns after the ``scan_clk`` pin at the slow corner.
The input and strobe times above lie outside that spread at both corners.
``scan_en`` can change in any period, because each group's clock switch changes over only while its clock is low.
The scan pin map is given in the Prospero-RPM specification, section Test mode and scan, and the chain lengths and order with the final netlist.
The SRAMs are not covered by scan and have no BIST access at the pins.
A test that goes on in functional mode leaves test mode through a core reset, as the Prospero-RPM specification, section Test mode and scan, requires, and then configures the part again.


Hand-off views
--------------

The build produces the following views for chip integration from a clean checkout.

=====================  =============================================================
View                   Content
=====================  =============================================================
GDS                    the filled layout with seal ring
netlist                the final Verilog netlist, with the scan chain order
LEF                    the chip abstract
Liberty                timing views at the slow and fast corners
SPEF                   parasitics of the routed chip
SDC                    constraints of the ``func``, ``shift`` and ``capture`` modes
IR maps                static IR drop of the functional and shift workloads
=====================  =============================================================

The figures behind each view are in the run table, with the run and commit that produced them.
Figures that rest on the kit's SRAM abstracts and their typical models only are estimates.
