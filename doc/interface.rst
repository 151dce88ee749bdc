Prospero-RPM interface
======================

Prospero-RPM is seen from outside through three packet ports (host, plane A and plane B), the slot strobe, the core reset, an SPI slave and the test pins.
This document gives what a board or a testbench sees at those pins and registers.
The design behind them, the header layout, the register map and the health entry are in the Prospero-RPM specification, and the names used here are those of that specification.

Each packet port carries 8 data bits and FRAME in each direction, one byte per slot of four core cycles.
The host sends requests, plain writes and responses to remote requests.
The part sends each request to one or both planes, returns one response per request to the host, passes requests from remote nodes to the host, and sends probes of its own.


Pin timing
----------

All times are at the pins of the package, and edges are rising edges of ``clk`` unless named otherwise.
The phase-0 edge is the edge at which the board launches a byte and ``sync``, as defined in the Prospero-RPM specification, section Slots and phases.

.. list-table:: Timing at the pins
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Timing
   * - ``clk``
     - 133.3 MHz (7.5 ns), from the board clock source
   * - ``sync``
     - high for one cycle, changing within 0.5 ns of a phase-0 edge, once every slot
   * - ``h_rxd``, ``h_rxf``
     - valid from 12 ns after a phase-0 edge until 2 ns after the next phase-0 edge, sampled by the part 22.5 ns after the phase-0 edge
   * - ``a_rxd``, ``a_rxf``, ``b_rxd``, ``b_rxf``
     - valid from 15 ns after a phase-0 edge until 2 ns after the next phase-0 edge, sampled 22.5 ns after the phase-0 edge
   * - ``h_txd``, ``h_txf``, ``a_txd``, ``a_txf``, ``b_txd``, ``b_txf``
     - change only after phase-0 edges, no earlier than 2 ns and valid no later than 12 ns after the edge into 10 pF, and held for the slot
   * - ``rst_n``
     - asynchronous, low for at least one core cycle to reset
   * - ``spi_sclk``
     - at most 10 MHz, low while ``spi_cs_n`` falls
   * - ``spi_mosi``, ``spi_cs_n``
     - change within 40 ns after a falling edge of ``spi_sclk``, sampled on the rising edge
   * - ``spi_miso``
     - changes after a falling edge of ``spi_sclk``, valid 40 ns before the next rising edge, held to the rising edge
   * - ``test_mode``
     - static in operation (low) and in test (high), changed only while ``clk`` and ``scan_clk`` are low, and left through a core reset (see Test mode)
   * - ``scan_clk``, ``scan_en``
     - see Test mode

The receive ports sample in the middle of the byte's valid window, so a board that meets the windows above needs no other relation between data and clock.
The part's port figures at both corners are derived in the Prospero-RPM specification, section Sizes and margins.

``spi_cs_n`` must stay high for at least one ``spi_sclk`` period between frames.
The SPI clock is free to stop between frames, and the frame, not the clock, sets the timing of an access.


Rates and latency
-----------------

A port direction moves one byte per slot whenever it has a byte to move, in all six directions at once and through a failover.
A saturated port direction therefore shows 4 core cycles per byte, and the testbench's sustained workload prints the worst direction as ``FIGURE port_cycles_per_byte``, which must not exceed 4.0.
A failed plane is left out of that figure after it fails.

The latency of a request is counted from the phase-0 edge at which the host launches its byte 0 to the phase-0 edge at which the plane's transmit pins first show byte 0.
It is at most 28 core cycles when that plane is idle, meaning that its queue is empty, its transmit port is between packets, no replay or overdue probe waits for it, and the ordering rule lets the request leave at once.
It is 12, 16 or 20 cycles, set by the offset between the memory schedule and the slot phase, or 4 cycles more (at most 24) for a packet whose byte 0 cuts short a packet whose TID is being found.
A packet that follows a dropped or refused host packet can start later than that, because its lookup waits until the part has ended the earlier packets (Prospero-RPM specification, section Units and pipeline).
The offset is fixed until the next core reset, or until the slot timer follows a moved sync.
The testbench prints the worst case as ``FIGURE request_latency_cycles``.


Packet exchanges
----------------

The header, the types and the CRC are defined in the Prospero-RPM specification, section Packets.
The part changes only byte 3 of the packets it forwards, and only where stated below.
It appends a fresh CRC to each packet it sends.

Host port to planes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 27 45

   * - Received from the host
     - Condition
     - Sent
   * - read, write with response, maintenance read
     - route and TID found
     - the packet on each plane of its set, byte 3 replaced by the allocated TID, and later exactly one packet to the host (the response or an error response)
   * - the same
     - route entry plane 0, or no usable plane
     - error response, status 0x0003, to the host
   * - the same
     - no TID can be allocated
     - error response, status 0x0002, to the host
   * - write
     - route and TID found
     - the packet on each plane of its set, byte 3 replaced by the allocated TID, nothing to the host
   * - response or maintenance response (to a remote request)
     - route and TID found
     - the packet unchanged, byte 3 included, on one plane
   * - packet of any other type
     - route and TID found
     - the packet unchanged on each plane of its set
   * - write, response or other type
     - refused
     - nothing, the refusal is counted
   * - any packet with a bad CRC or a framing error
     -
     - nothing, or the part of it already sent on a plane, ended with an inverted CRC

The plane set of a packet follows the route table and the path state, as given in the Prospero-RPM specification, section Request path.

Planes to host port
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 27 45

   * - Received from a plane
     - Condition
     - Sent
   * - response or maintenance response
     - first copy for a live request of the host
     - the packet to the host with byte 3 restored to the host's TID, status bytes untouched
   * - the same
     - a later copy of an answered request
     - nothing, counted as a duplicate
   * - the same
     - first copy for a probe
     - nothing, the path is refreshed
   * - the same
     - no live request of that TID to that source
     - nothing, counted as a stray
   * - read, write, write with response, maintenance read
     - TID free and room in the remote queue
     - the packet unchanged to the host
   * - the same
     - no TID free, or the remote queue (16 requests) full
     - nothing, counted in 0x1D
   * - any packet
     - both staging buffers of the port still full when its byte 0 arrives
     - nothing, counted in 0x1E
   * - packet of any other type
     -
     - nothing, counted as a stray
   * - any packet with a bad CRC or a framing error
     -
     - nothing, counted

A plane packet's byte 1 is not checked, and responses are matched by byte 3 (TID) and byte 2 (source) only.

Packets of the part's own
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Packet
     - To
     - Bytes
   * - probe
     - A or B
     - 0x80, destination, OWN_ID, probe TID, 0x00, 0x00, CRC
   * - error response
     - host
     - 0xD0, request's source ID, request's destination ID, host's TID, status high, status low, CRC

Probe TIDs come from the same allocator as the host's requests, so a probe's byte 3 can be any TID.

Error statuses are 0x0001 (request timeout), 0x0002 (refused) and 0x0003 (no route).
A request that the part answers with an error status may still have reached its destination, except with status 0x0002 or 0x0003, where nothing was sent.


Where requests meet
-------------------

The cases below give the outcome, or say that the order is free, wherever two events can meet on one address, TID, table or port.

Two host requests to one destination
  Each gets its own TID, and no two live TIDs of one destination share a duplicate-window bit.
  They reach the destination in the order in which the host sent them, also across a swap or a failover.
  Their responses reach the host in any order.
  Two requests that use the same host TID are both forwarded, and both responses carry that TID.

A and B copies of one response
  Whatever their offset, the same cycle included, exactly one copy reaches the host, and the other is counted as a duplicate.
  Which copy is delivered is free.
  The entry is freed once every copy that was sent is back, or once the drain timeout has passed since the request was answered by its first response or its timeout.
  A copy that arrives after that is counted as a stray, or, where the TID has been given again to the same destination, taken as the new request's response.
  The drain timeout must exceed the planes' longest round trip, and no path may deliver one response twice, to rule out the second case.

A response and a timeout
  Exactly one packet reaches the host for the request.
  If the response is decided before the timeout, the host gets the response and no error.
  Otherwise the host gets the error response with status 0x0001, and the response, when it comes, is counted as a duplicate.
  Which of the two wins when they fall within a few cycles of each other is free.

A swap and queued requests
  A packet whose byte 0 arrived before the swap took effect is routed by the old table, and later ones by the new table.
  Requests already allocated keep their planes.
  A request that the swap moves to the other plane leaves only after every earlier packet to the same destination has been answered, or sent where it expects no response, so the destination sees them in host order.
  Behind it, the plane's queue waits too.
  Where the newest earlier packet to the destination expects no response and may still be on its way, the next packet is not moved: it is sent on the planes of that earlier packet and reaches the destination behind it, whatever the planes' transit times.
  The earlier packet may be on its way while a packet to the destination is unanswered, and for DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks after every earlier packet to it has been answered or sent, unless no packet that expects no response had then been sent on its planes within DRAIN_TIMEOUT ticks.
  The next packet that expects a response is kept on those planes as well, and the move takes effect for the packets after it, as above.
  The move then waits for that packet's answer, or, when the packet times out unanswered with a sent copy, for its drain timeout, whether or not its error response has been delivered. When it times out unsent, or another request to the destination allocated before the move does, the move waits DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks after every earlier packet to the destination has been answered, sent or ended, even where the last of them to end is an answer, or not at all when no packet that expects no response had then been sent on the earlier planes within DRAIN_TIMEOUT ticks. Traffic that follows, to any destination, does not lengthen that wait.
  A move whose wait has ended takes effect before the next packet to the destination is routed, so that packet follows the table in force.
  A plane set within the old one ({A} after {A, B}) is not held back this way.
  A packet dropped for its CRC or its framing after its lookup is taken as one that expects no response.

A failover and queued or replayed requests
  A scope is a whole plane or the destinations whose paths on it have failed, and a path of the same plane that fails while the scope is replayed joins it, however many have failed before.
  Every unanswered request of the failed scope, whether it had been sent on the failed path or was still queued there, and every posted packet and host response still queued there, is sent on the surviving plane in the original order, before any later packet to the same destinations.
  Their descriptors on the failed plane are never sent afterwards.
  A packet that the failed plane is sending when the failure is declared ends with its next data byte and an inverted CRC, and is replayed, unless its last data byte had already been read (from its slot, or from the host receive path when it was cut through). Such a packet finishes with its CRC and is not replayed.
  A replayed request may already have reached its destination with only its response lost, so the destination can see a write again, followed by the replays of every later unanswered write, and it ends with the newest.
  A plain write that had already been sent on the failed plane is not replayed.
  Each request still gets one packet at the host.
  Requests to destinations outside the scope keep flowing, but a replay goes first at each packet boundary of the surviving plane unless the ordering rule holds it.
  A packet of the surviving plane in the scope can wait for the replay, but the replay never waits for a packet queued behind it, so the replay always ends (STATUS bit 4 or 5 clears) and both planes send again.
  These outcomes hold for planes that behave as the Prospero-RPM specification assumes in its section What the design assumes of the planes: a failed path delivers nothing after the failover, a path that loses a packet delivers no later one for that destination in that direction, and no path delivers a packet twice.

A timeout and later requests
  A request that times out keeps its place in the order until no copy of it is queued and every sent copy is back or the drain timeout has passed, so a later request to the same destination that a swap moves to the other plane waits until every sent copy of it is back or the drain timeout has passed.
  A request none of whose copies had left when it timed out is never sent.
  A redundant request that times out after one copy has left still sends the other, whose response is then counted as a duplicate.
  Where that other copy is queued for a failed plane, it is cancelled instead, and the failed plane never sends it, also after a restore.

Redundant writes
  The second copy of a redundant write can reach the destination after a later write to it, and a destination that is sent redundant writes must drop a copy of a write that it has already applied.

Remote requests and host responses
  Remote requests reach the host unchanged.
  Remote requests of one plane reach the host in the order in which their last bytes arrived, and between the planes the order is free.
  The requests of one source therefore keep their order only when they travel through one plane.
  Between remote requests and responses to the host, the order is free.
  The part keeps no record of remote requests once they are delivered, and forwards each host response by its route, with byte 3 as the host sent it.
  A host response always leaves on one plane, also when a route change has given its destination a pending set of both planes, and it keeps its order only against the later packets to its destination on that plane.
  At most 16 remote requests wait for the host at once, and remote requests and host packets share the 256 TIDs, so under heavy load a remote request can find the queue full or no TID free, and it is then dropped and counted in 0x1D.

A probe and traffic
  A probe never splits a packet.
  It is sent only at a packet boundary when the plane's queue is empty, or ahead of the queue head when it has been due for PROBE_OVERDUE ticks, which allows at most one probe in PROBE_OVERDUE ticks on a saturated plane.
  Probes of one plane go out in order of destination ID within a sweep.
  A path that has answered any packet since the sweep pointer last passed its destination is not probed.
  Probe responses never reach the host.
  A probe that is due when its path or its plane fails and has not yet been loaded for sending is never sent, and counts in neither 0x17 nor 0x18.
  A probe already loaded then still leaves whole with its own CRC, counts in 0x17, and counts in 0x18 if it goes unanswered.

A response and the reuse of its slot
  A response that is accepted while the other plane is still sending a copy of its request cuts that copy off with an inverted CRC, which the plane drops.
  A copy whose last data byte had already been read (from its slot, or from the host receive path when it was cut through) when the response was accepted ends with its good CRC, and the response to it is counted as a duplicate.

SPI accesses during a core reset
  While the core is in reset and until its sweep has finished (STATUS bit 9), reads return 0xDEAD and writes are discarded.
  The outcome is decided when the request reaches the core side, a read after bit 24 and a write after bit 40.
  During the quiet period that follows, accesses are accepted.

Probes and the quiet period
  No probe is sent before the receive ports open after a core reset, which needs ready (STATUS bit 8) and the slot timer's lock (STATUS bit 6).
  Route tables, PROBE_INTERVAL, MISS_THRESHOLD and CONTROL bit 0 may be written in the quiet period, and a route entry's probed bit counts once COMMAND bit 0 has swapped its table in.
  A sweep that has fallen due by the time STATUS bits 8 and 6 are both set, by PROBE_INTERVAL or by a restore, starts in that cycle. Otherwise the first sweep starts within one tick before PROBE_INTERVAL ticks after the sweep of the reset ended.
  A plane restore written in the quiet period finds nothing to clear, and its restore sweep runs when the ports open.

Two swap requests
  A swap requested while another is pending, by COMMAND or by a plane failure, is absorbed into it, and the tables swap once.

A table write during a swap
  A write to ROUTE_STANDBY goes to the table that is standby when the write reaches the core.
  A write that reaches the core after the swap has taken effect therefore lands in the table that has just left service.
  Software waits for STATUS bit 1 to clear before it writes the next standby table.

Plane failure by command and by detection
  A plane is failed while its CONTROL bit is set, and after a detected failure until the restore sweep that follows its COMMAND restore bit has ended.
  Writing the restore bit while the CONTROL bit is set has no effect on the plane.
  A working plane is taken out by command only after a swap away from it, a read to each moved destination answered, and REQUEST_TIMEOUT + DRAIN_TIMEOUT + 10 ticks, because a plane failed by command may still deliver what it holds (integration notes, Service).
  Detection counts only failed paths, so a plane whose paths answer is back in service once its CONTROL bit is cleared and its replay is done.
  A restored plane stays in service until its paths fail again.
  A restore requested while the plane's replay is pending (STATUS bit 4 or 5) takes effect when the replay is done.
  The restore sweep starts as soon as the restore takes effect, and it ends 3,072 cycles later when no other health update competes with it.
  A plane that is failed while its restore sweep is pending or under way, by detection or by its CONTROL bit, stays failed until the sweep ends.
  A path of it that fails after the restore is therefore never cleared by the sweep.
  A restore of a plane in service does not take it out of service, and a path that fails before the restore sweep reaches its destination is cleared by that sweep.
  When the failed plane's ready set was complete, byte 0 of the first replayed packet shows on an idle surviving plane within 48 core cycles of the CONTROL write's 40th ``spi_sclk`` edge.
  After a restore, a new request routed to the restored plane waits until the requests replayed away from it have been answered, so the destination still sees the host's order.

A counter event and a counter clear
  A clear in the same cycle as an event wins, and the event is not counted.


Error responses and refusals
----------------------------

A host packet is refused when no plane is usable for it, or when no TID can be allocated for it.
No TID can be allocated when no TID is free with no descriptor left in a queue and with its window bit of the destination idle, which can happen below 256 in use, or when 64 packets are live to the destination.
Refusal is decided at byte 1, but it is acted on only when the packet's CRC is found good. Each such refusal adds one to counter 0x14, and a refused packet with a bad CRC counts only as a CRC error.
A refused read, write with response or maintenance read is answered with an error response, status 0x0002 or 0x0003.
A refused write, response or packet of another type is dropped without an answer.

A request that is not answered within REQUEST_TIMEOUT ticks of its allocation, or of its last replay, is answered with status 0x0001 and counted in 0x1A.
A tick is 256 core cycles, and the request is allocated between the arrival of its byte 1 and that of its last byte.
With REQUEST_TIMEOUT = N, the error response starts no earlier than N x 256 cycles after the phase-0 edge of the request's byte 0.
A timeout or interval register written with 0 reads 0 and behaves as 1, so N is 1 in these bounds, and likewise in the bounds of DRAIN_TIMEOUT, PROBE_TIMEOUT and PROBE_INTERVAL.
It starts no later than N x 256 + 1,280 cycles after the phase-0 edge that follows the sample of the request's last byte, plus any wait for the host transmitter.
A replay starts the window again, so for a replayed request the upper bound counts from the phase-0 edge at which its replay's byte 0 leaves on the surviving plane.
When a copy of the request is still queued behind a packet that the ordering rule holds, the error response also waits until that copy has been sent or cancelled, because it replaces the request bytes in the slot.
One error response at a time waits in this way. When another one is waiting or owed at the timeout, this error response is owed, and it starts no later than 1,280 cycles after the later of two moments, plus any wait for the host transmitter: the start of the error response that was waiting at its timeout, and the moment when no copy of the request is queued any more.
While a failover's scans run, ageing waits for them, so a timeout or a drain can take effect up to 512 cycles later for each scan that runs meanwhile. A failover runs one scan for each 16 packets that it replays, one more at its end, and one more each time its scope grows.
The held copy itself waits at most until the packet ahead of it may leave, that is until every earlier request to its destination has been answered, or has timed out and had its sent copies come back or drained.

A host packet with a CRC error is dropped and counted in 0x10, and no response is sent.
If it was already being cut through, the plane sees it end with an inverted CRC.
A packet with a framing error (a length of 9 to 15, or a FRAME before the current packet has ended) is dropped and counted in 0x13 on any port.
A FRAME that cuts a packet short starts a new packet, which is handled normally.
When that FRAME carries an illegal length, the cut packet and the illegal one add one to 0x13 together.
A packet that ends early with no FRAME behind it is completed by the idle bytes (0x00) that follow, up to the length in its byte 0, so it fails its CRC (unless the CRC of its other bytes is 0x0000) and is counted as a CRC error of its port.
A plane packet that is cut short or fails its CRC holds no staging buffer, so short packets back to back drop nothing but themselves.
A cut packet that was already being cut through ends on the plane at once with an inverted CRC, and the plane port counts a transmit underrun.


Counters
--------

Counters are 16 bits, saturate at 0xFFFF, clear at a core reset and when COMMAND bit 1 is written.
Nothing is counted before the ports open after a reset.

=======  ================================================================================
Address  Event counted
=======  ================================================================================
0x0010   host packet with a bad CRC
0x0011   plane A packet with a bad CRC
0x0012   plane B packet with a bad CRC
0x0013   framing error on any port (illegal length, FRAME mid-packet)
0x0014   host packet refused (no TID can be allocated, or no route)
0x0015   late copy of a response dropped as a duplicate
0x0016   stray dropped (response with no live request, or a plane packet of another type)
0x0017   probe sent
0x0018   probe miss (probe timeout)
0x0019   packet replayed on the surviving plane (request, posted packet or host response)
0x001A   request timeout
0x001B   sync error
0x001C   transmit underrun (a cut-through packet whose host packet was cut short)
0x001D   remote request dropped (no TID free, or the remote queue full)
0x001E   plane packet dropped, both staging buffers of its port full at its byte 0
=======  ================================================================================

Address 0x001F reads 0.
Counter 0x001E must read 0 after the sustained workload, because the staging keeps up with both planes at the full port rate.
Two events of one counter in one cycle, such as framing errors on two ports, add two.


Status bits
-----------

===  ============================  =====================================================================
Bit  Name                          Set and cleared
===  ============================  =====================================================================
0    active table                  changes when a swap takes effect
1    swap pending                  from a swap request until it takes effect
2    plane A failed                while CONTROL bit 2 is set, or from a detected failure until the restore sweep after COMMAND bit 2 ends
3    plane B failed                the same for plane B, CONTROL bit 3 and COMMAND bit 3
4    replay pending on A           from a failure of plane A or of a path on A until every replay is sent and a scan finds nothing left
5    replay pending on B           the same for plane B
6    slot timer locked             from the first ``sync`` after a core reset until the next core reset
7    sync error seen               at a sync error, until COMMAND bit 1
8    ready                         when the quiet period after the sweep has ended
9    sweep done                    when the post-reset sweep has ended, SPI accesses accepted
===  ============================  =====================================================================


Resets at the pins
------------------

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, the transmit pins show FRAME low and data 0x00, and the receive ports accept nothing.
A packet that was leaving when ``rst_n`` fell is cut off at once, and its receiver sees it fail its CRC.
An SPI frame in progress goes on at the SPI pins, and its read returns 0xDEAD and its write is discarded.

After ``rst_n`` rises, the part shows the following at its pins.

=============================  =========================================================================
Cycles after ``rst_n`` rises   At the pins
=============================  =========================================================================
0 to 257                       SPI reads return 0xDEAD, writes are discarded, all ports closed
258 to 16,641                  SPI accepted, STATUS bit 9 set, receive ports closed, plane packets discarded uncounted
16,642 and later               STATUS bit 8 set, ports open at the first slot boundary with the slot timer locked
=============================  =========================================================================

The boundary cycles can move by one or two cycles with the synchronizer.
The ports open at the first phase-0 edge at which STATUS bits 8 and 6 are both set, and a host packet launched at that edge is accepted.
A host packet whose byte 0 comes before the port opens is ignored up to the next FRAME, and nothing is sent for it.
After a reset all route entries are 0, so the first host requests are answered with status 0x0003 until a table has been written and swapped in.
Registers hold their reset values and counters read 0.

A request sent before the reset gets no response.
A response to it that arrives during the quiet period is discarded, and the quiet period of 123 us covers planes whose round trip is shorter than the drain timeout's reset value.

SPI domain alone
~~~~~~~~~~~~~~~~

Raising ``spi_cs_n`` clears the SPI shift logic at any bit.
A frame ended before its 40th bit writes nothing, and a read that it had passed to the core by bit 24 has no effect.
Traffic at the packet ports is not affected, and the next frame after ``spi_cs_n`` falls again is handled normally from its first bit.

A core reset with an SPI command held
  A write that had crossed to the core before the reset, with its request toggle left at 1, is neither repeated nor applied after the reset ends.
  An SPI access whose request reaches the core in the first cycle after the sweep has finished is accepted.


Test mode
---------

With ``test_mode`` high the part is a scan test object.
The SRAMs are disabled, ``rst_n`` resets all flops directly, the synchronizers are bypassed, and all clocks come from ``scan_clk``.
``scan_en`` high shifts the 16 chains, and ``scan_en`` low captures.
The scan-in and scan-out pins are listed in the Prospero-RPM specification, section Test mode and scan.

=====================================  =================================================
Item                                   Value
=====================================  =================================================
``scan_clk``                           40 MHz (25 ns), high for 12.5 ns
inputs (scan-in, ``scan_en``, others)  driven 16 to 18 ns after a rising ``scan_clk`` edge
outputs (scan-out)                     strobed 2 ns before the next rising edge, into 10 pF
chains                                 16, lengths within 5% of each other
shift clocking                         group k clocked k stagger steps after group 0
capture clocking                       all groups on the same edge
=====================================  =================================================

A change of ``scan_en`` adds or removes no clock edge in any group.
Outputs that are not scan-outs are driven by their functional registers and carry no meaning in test mode.
Chain lengths and order are given with the final netlist.

Leaving test mode
~~~~~~~~~~~~~~~~~

Every flop holds scan data when ``test_mode`` falls, so test mode is left through a core reset.
``rst_n`` must be low for at least one core cycle with ``test_mode`` low, either held low across the fall of ``test_mode`` or pulsed low after it.
Until ``rst_n`` rises, the pins carry no meaning, and the transmit pins can change at any edge.
From the rise of ``rst_n`` on, the pins behave as after any core reset (see Core reset alone), with the route tables cleared and every register at its reset value.
The reasons are given in the Prospero-RPM specification, section Test mode and scan.
