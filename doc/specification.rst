Prospero-RPM specification
==========================

Prospero-RPM is a RapidIO redundant-path manager for a spacecraft payload board.
It sits between the payload processor (the host) and two cross-strapped switch planes, A and B.
It forwards the host's requests to the planes, returns one copy of each response, and keeps traffic moving when a plane, or the path through a plane to one destination, fails.
The part keeps the pinout of the part it replaces.

The chip is built in IHP SG13G2 as one flat layout of about 50,000 standard cells and 11 single-port SRAMs in an 82-pad ring.
It runs from one 133.3 MHz core clock (``clk``, 7.5 ns).
SPI control runs on a second clock (``spi_sclk``, 10 MHz), and scan runs on a third (``scan_clk``, 40 MHz), both asynchronous to the core clock.
The chip has three modes, ``func`` (the main mode), ``shift`` and ``capture``.

The names below are used throughout the design.

=============================  ==========================================================
Item                           Name
=============================  ==========================================================
Chip top (pads and core)       ``prospero_chip``
Core (all logic and SRAMs)     ``rpm_core``, instance ``u_core``
Sign-off level                 ``prospero``, the only one
Modes                          ``func``, ``shift``, ``capture``
Clocks                         ``clk`` (7.5 ns), ``spi_sclk`` (100 ns), ``scan_clk`` (25 ns)
Sizing parameter               ``N_REPLAY_DESC``, set to 16, allowed 16 to 48
=============================  ==========================================================

The chip is not partitioned.
At about 50,000 cells a flat layout takes minutes to GDS, one clock tree can be built from the corner pad, and timing, IR drop and sign-off need no budgets between levels.


Pins and pad ring
-----------------

Each signal passes an IHP I/O cell instantiated in ``prospero_chip``.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
The core ``rpm_core`` has ports of the same names as the chip.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 22 6 6 36 30

   * - Pin
     - Dir
     - Side
     - Function
     - Test mode (``test_mode`` = 1)
   * - ``h_rxd[7:0]``, ``h_rxf``
     - in
     - W
     - host to part, data and FRAME
     - ``h_rxd[7:0]`` scan-in of chains 0 to 7
   * - ``h_txd[7:0]``, ``h_txf``
     - out
     - W
     - part to host
     - ``h_txd[7:0]`` scan-out of chains 0 to 7
   * - ``a_rxd[7:0]``, ``a_rxf``
     - in
     - N
     - plane A to part
     - ``a_rxd[7:4]`` scan-in of chains 8 to 11
   * - ``a_txd[7:0]``, ``a_txf``
     - out
     - N
     - part to plane A
     - ``a_txd[7:4]`` scan-out of chains 8 to 11
   * - ``b_rxd[7:0]``, ``b_rxf``
     - in
     - E
     - plane B to part
     - ``b_rxd[7:4]`` scan-in of chains 12 to 15
   * - ``b_txd[7:0]``, ``b_txf``
     - out
     - E
     - part to plane B
     - ``b_txd[7:4]`` scan-out of chains 12 to 15
   * - ``clk``
     - in
     - S
     - core clock, 133.3 MHz, beside the south-west corner
     - unused
   * - ``scan_clk``
     - in
     - S
     - scan clock, 40 MHz, beside ``clk``
     - shift and capture clock, also clocks the SPI shift logic
   * - ``sync``
     - in
     - S
     - slot strobe from the board clock source
     - static
   * - ``rst_n``
     - in
     - S
     - core reset, active low, asynchronous assertion
     - drives all resets directly
   * - ``test_mode``, ``scan_en``
     - in
     - S
     - test control, ``test_mode`` low in operation
     - ``scan_en`` high shifts, low captures
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - S
     - SPI slave, mode 0
     - unused
   * - ``spi_miso``
     - out
     - S
     - SPI read data
     - functional value

Outputs that carry no scan-out in test mode (``h_txf``, ``a_txf``, ``a_txd[3:0]``, ``b_txf``, ``b_txd[3:0]`` and ``spi_miso``) are driven by their functional registers in test mode too.
Inputs that carry no scan-in are ignored by the chains.

The core supply (``VDD``, ``VSS``) enters at five pads each, one per side and two on the south.
The I/O supply (``IOVDD``, ``IOVSS``) enters at four pads each, one per side.
Supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.
Each supply pad has an I/O filler on both sides, because some of the kit's supply pads break its rules where they abut another pad.

Pads are instances ``u_pad_<pin>`` for scalars and ``u_pad_<bus><bit>`` for bus bits (``u_pad_h_rxd0`` to ``u_pad_h_rxd7``).
Supply pads are ``u_pad_vdd_<side>``, ``u_pad_vss_<side>``, ``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>`` with side ``w``, ``n``, ``e``, ``s``, and ``s0`` and ``s1`` for the two core pairs on the south.
The ring order is fixed by the board.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 12 8 80

   * - Side
     - Pads
     - Order
   * - West
     - 22
     - south to north: ``iovss_w``, ``h_rxd0`` to ``h_rxd3``, ``h_txd0`` to ``h_txd3``, ``h_rxf``, ``vdd_w``, ``vss_w``, ``h_txf``, ``h_rxd4`` to ``h_rxd7``, ``h_txd4`` to ``h_txd7``, ``iovdd_w``
   * - North
     - 22
     - west to east: ``iovss_n``, ``a_rxd0`` to ``a_rxd3``, ``a_txd0`` to ``a_txd3``, ``a_rxf``, ``vdd_n``, ``vss_n``, ``a_txf``, ``a_rxd4`` to ``a_rxd7``, ``a_txd4`` to ``a_txd7``, ``iovdd_n``
   * - East
     - 22
     - north to south: ``iovss_e``, ``b_rxd0`` to ``b_rxd3``, ``b_txd0`` to ``b_txd3``, ``b_rxf``, ``vdd_e``, ``vss_e``, ``b_txf``, ``b_rxd4`` to ``b_rxd7``, ``b_txd4`` to ``b_txd7``, ``iovdd_e``
   * - South
     - 16
     - west to east: ``clk``, ``scan_clk``, ``vdd_s0``, ``vss_s0``, ``sync``, ``rst_n``, ``iovdd_s``, ``test_mode``, ``scan_en``, ``iovss_s``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``vdd_s1``, ``vss_s1``

That makes 82 pads, of which 18 are supplies and 64 carry signals.


Slots and phases
----------------

The board distributes one 133.3 MHz clock to the part, the host and both planes.
A byte slot is four core cycles (30 ns), and a port direction moves at most one byte per slot.
The unit ``slot_timer`` keeps the slot phase, ``phase[1:0]``, which counts 0, 1, 2, 3 on successive cycles.

Edges are named by the phase that begins at them.
The phase-0 edge is the rising edge at which the phase becomes 0.
The board launches port data and ``sync`` at phase-0 edges.
``sync`` is high for exactly one core cycle after a phase-0 edge, and arrives within 0.5 ns of that edge, so it is captured by an ordinary flop at the next edge.
A registered ``sync`` of 1 therefore means that the current phase is 1, and the slot timer locks its counter to that.

Receive registers sample the pins at the phase-3 edge (their enable is ``phase == 2``), which is 22.5 ns after the sender's launch.
Transmit registers load at the phase-0 edge (their enable is ``phase == 3``), so the transmit pins change only just after phase-0 edges and hold for the whole slot.
The receiver on the board samples them at the next phase-0 edge.

Before the first ``sync`` after a core reset, the phase counter runs freely from 0 and the slot timer is not locked.
The receive ports accept nothing and the transmit ports send nothing until it is locked.
After lock, a ``sync`` seen at any other phase, or a slot in which ``sync`` is missing, is a sync error.
A moved ``sync`` gives one error, and the timer follows the new position at the end of its next slot in which all six port directions have been idle for the whole slot.
It never shortens a slot that a transmit port is using.
A missing ``sync`` gives one error until ``sync`` returns, and meanwhile the counter runs on.
Each error sets STATUS bit 7 and adds one to the sync error counter.
A sync error before the ports open sets STATUS bit 7 but is not counted.
Lock itself is kept until the next core reset.


Packets
-------

A packet is 8 to 16 bytes on the wire, a 6-byte header, 0 to 8 payload bytes and a CRC-16.
FRAME is high with the first byte only, so packets can follow each other with no idle slot between them.
Idle slots have FRAME low, and the part drives its data pins to 0x00 in them.

.. list-table:: Header
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - type in bits 7:4, payload length (0 to 8) in bits 3:0
   * - 1
     - destination ID
   * - 2
     - source ID
   * - 3
     - transaction ID (TID)
   * - 4, 5
     - address of a request, or status of a response, high byte first

.. list-table:: Types
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Type
     - Expects a response
   * - 0x1
     - read
     - yes, a response (0xD)
   * - 0x2
     - write
     - no
   * - 0x3
     - write with response
     - yes, a response (0xD)
   * - 0x8
     - maintenance read (probe)
     - yes, a maintenance response (0x9)
   * - 0x9
     - maintenance response
     - no
   * - 0xD
     - response
     - no

The CRC uses the polynomial 0x1021 with seed 0xFFFF, most significant bit first, with no reflection and no final inversion.
It covers all bytes before it and is sent high byte first.
Each receive port checks the CRC, and each transmit port appends a fresh one.
A packet whose CRC fails is dropped and counted.
A length of 9 to 15 is a framing error, and so is a FRAME that arrives before the current packet has ended.
A packet with a framing error is dropped and counted, and the port ignores the line until the next FRAME.

The part's own device ID is the register OWN_ID (reset 0x00).
Probes carry it as their source.
The packets that the part sends for each packet it receives are given in the Prospero-RPM interface, section Packet exchanges.


Units and pipeline
------------------

.. list-table:: Units
   :header-rows: 1
   :widths: 20 50 15 15

   * - Unit
     - Job
     - Memories
     - Estimated cells
   * - ``port_rx`` x3
     - sample at phase 3, framing, CRC check, header fields
     -
     - 2,100
   * - ``port_tx`` x3
     - CRC generation, FRAME, phase-0 output registers, scan-out multiplexer
     -
     - 1,800
   * - ``slot_timer``
     - phase counter locked to ``sync``
     -
     - 100
   * - ``route_lookup``
     - active and standby tables, swap at a host packet boundary
     - 2 x 256x16
     - 1,000
   * - ``request_tracker``
     - TID allocation, completion, ageing, timeouts, queued flags
     - 256x48
     - 3,500
   * - ``replay_store``
     - the bytes of each packet in the part, one 16-byte slot per TID, word k in bank k
     - 4 x 256x32
     - 1,200
   * - ``replay_engine``
     - ordered replay after a failover, a set per plane (its ready set, and the set being sent while its plane is replayed) and a building set, ``N_REPLAY_DESC`` descriptors each in flops
     -
     - 8,000
   * - ``health_monitor``
     - probes, miss counts, path and plane state, ordering counts per destination
     - 256x32
     - 3,000
   * - ``dup_filter``
     - 64-bit completion window per destination, one-cycle decision
     - 256x64
     - 1,500
   * - ``egress_queue`` x2
     - per-plane queue of packet descriptors, arbitration, ordering hold
     - 256x32 each
     - 4,000
   * - ``host_merge``
     - plane packet staging, host-ready map, remote queue, TID restore, host transmit arbitration
     -
     - 3,500
   * - ``spi_slave``, ``csr``
     - SPI shift logic (SPI clock), registers and table access (core clock)
     -
     - 2,500
   * - wrappers
     - SRAM, clock gate, clock multiplexer, clock delay, synchronizer, reset synchronizer
     -
     - 200

The cell estimates add to 32,400.
The replay engine moves the total most, by about 250 cells per descriptor, and ``N_REPLAY_DESC`` is set at the first synthesis of the whole chip to come nearest the planned size.
The first synthesis gave 40,323 cells with ``N_REPLAY_DESC`` at its least setting of 16 (43,024 at 32 and 46,429 at 48), so the planned size is corrected to about 40,000 cells.
No function can be cut to reach the first estimate, and the units other than the replay engine came out larger than their estimates.
Release 1.1's engine held four sets of ``N_REPLAY_DESC`` descriptors (the two ready sets, the set being sent and the set being built), 64 descriptors in flops at 16. Release 1.2 sends each plane's set in place, so it holds three sets, 48 descriptors at 16 (section Ready sets).
With the ready sets the engine grew from 3,717 to 21,367 cells and the chip to 58,441 cells (size-02), and the netlist of release 1.1 has 58,299 cells at synthesis (run-18).
Release 1.2's engine takes 10,677 cells on its own for area (20,511 at release 1.1's RTL), and the chip 47,662 cells at synthesis, so the planned size is now about 48,000 cells (size-04).
The request tracker, at about four times its estimate, is now the largest unit, with its six 256-bit flag vectors in flops (size-03).
Release 1.3's failover fixes add two 256-bit maps of failed paths to the replay engine (14,232 cells alone for area), owed error responses to the request tracker and six places of sent events to each egress queue, and the chip has 51,570 cells at synthesis, so the planned size was about 52,000 cells (size-05).
Release 1.5's clock gates take the hold multiplexers out of the counters and the SRAM wrappers and bring the chip to 50,252 cells at synthesis, so the planned size is now about 50,000 cells (run-26).
The mends of releases 1.7 to 1.9 bring it to 51,906 cells at synthesis (run-33), so the planned size is now about 52,000 cells.

The estimate has moved as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cause
   * - unit estimates above
     - 32,400
     - first plan, ``N_REPLAY_DESC`` at 32
   * - first synthesis (size-01)
     - 40,323
     - ``N_REPLAY_DESC`` at its least setting of 16, and every unit larger than its estimate
   * - ready sets (size-02)
     - 58,441
     - four sets of 16 descriptors in the replay engine, and their compares
   * - release 1.0 netlist (run-16)
     - 58,412
     - the same RTL with the review's fixes
   * - release 1.1 netlist (run-18)
     - 58,299
     - remote requests ahead of probes in the allocator, and the parked replay's wait
   * - release 1.2 netlist (size-04)
     - 47,662
     - the replay engine's sets sent in place, sequence numbers compared as differences, one end-event compare per member
   * - release 1.3 netlist (size-05)
     - 51,570
     - the failed paths of each plane mirrored in the replay engine, owed error responses, six sent events a queue
   * - release 1.4 netlist (run-25)
     - 51,574
     - no sweep started while the ports are closed
   * - release 1.5 netlist (run-26)
     - 50,252
     - 436 clock gates on eight register banks, which take the hold multiplexers out of the counters and the SRAM wrappers

Memories
~~~~~~~~

Each SRAM is a kit macro ``RM_IHPSG13_1P_256xN_c2_bm_bist`` behind a wrapper, ``sram_256x16``, ``sram_256x32``, ``sram_256x48`` or ``sram_256x64``.
The macro inside each wrapper is instance ``u_macro``, with ``A_DLY`` tied to 1 and the BIST pins tied off.
The wrapper disables the macro while ``test_mode`` is high, so scan never writes a memory.

=======================  ===============  ==============================================
Instance                 Wrapper          Content
=======================  ===============  ==============================================
``u_route_ram0``         ``sram_256x16``  route table 0
``u_route_ram1``         ``sram_256x16``  route table 1
``u_tracker_ram``        ``sram_256x48``  tracker entries, by TID
``u_replay_ram0`` to 3   ``sram_256x32``  replay slots, word k of each slot in bank k
``u_health_ram``         ``sram_256x32``  health entries, by destination
``u_dup_ram``            ``sram_256x64``  duplicate windows, by destination
``u_a_egress_ram``       ``sram_256x32``  plane A descriptor queue
``u_b_egress_ram``       ``sram_256x32``  plane B descriptor queue
=======================  ===============  ==============================================

A read requested in cycle t (enable high, write low, address stable) is sampled by the macro at the edge that ends cycle t.
The macro's output is registered beside it at the following edge, so the read data are valid during cycle t+2 and hold until the next read completes.
The macro read takes 5.2 ns at the slow corner, so no logic sits between the macro and that register.
A write in cycle t is seen by a read requested in cycle t+1 or later.
Writes use the macro's bit mask, so a field or a single bit can be written without a read.
Each memory is shared by time slots or a fixed-priority arbiter, and no memory takes more than one access a cycle.

The time slots follow a memory phase that counts 0 to 3 like the slot phase.
It is aligned with the slot phase during the post-reset sweep and runs on its own afterwards, because a later realignment of the slot timer must not cut a memory access short.
The offset between the two phases is therefore fixed until the next core reset, or until the slot timer follows a moved sync, and any of the four values can occur.

.. list-table:: Memory time slots
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Memory
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - route tables
     - SPI access
     - host lookup read
     -
     -
   * - health table
     - read of the first update
     - read of the second update (host first)
     - write of the first update
     - write of the second update
   * - duplicate windows
     - decision read
     - allocation read
     - allocation write (bit live)
     - free write (bit idle)
   * - tracker
     - decision read
     - allocation write
     -
     - decision write
   * - replay banks
     - host write
     - plane A write
     - plane B write
     - reads, one bank per reader
   * - egress queues
     -
     - descriptor push
     -
     - head read

Each health update is a read-modify-write that writes two cycles after its read, so two are in progress at once, and the second takes the result of the first when both name the same destination.
The tracker takes its other events in the cycles that allocation and decisions leave free, at most one a slot, in this order of priority: the end of a host packet, a replay take, a delivery to the host, the sent event of plane A and then of plane B, a scan read and the ageing visit.
An event that changes a health entry holds the next event until the health monitor has taken that update.
A scope can take entries back to back for as long as it lasts, each take with a health update, so once an egress queue holds two sent events, the sent events go ahead of the takes (section Egress).
The host port cannot be held, so the end of a host packet goes first.
Each host packet that was given a TID ends once: when its CRC verdict comes, when a FRAME cuts it short, or, when it was dropped while its TID was being found, when that TID is known.
The host ingress keeps two ends for the tracker.
While the second waits, the lookup of the next host packet is held, so no packet is allocated and no third end can come.
The lookup is held in the same way while the count of a dropped or refused packet is being taken back from its health entry, so no count is lost either.
Each replay bank serves one reader per slot, and the four banks rotate among the readers, so a queued packet is ready two to four slots after its slot reader starts.

Request path
~~~~~~~~~~~~

Each packet from the host gets a tracker entry and the replay slot of its TID.
Cycles are counted from the phase-0 edge at which the host launches byte 0 (edge 0).
Byte k is sampled at edge 4k+3, so the host receive port delivers byte 1 (the destination) in cycle 7.
The active route table, the health entry and the duplicate window of that destination are then read in parallel at the next memory phase 1, one to four cycles later, and the read data are ready two cycles after that.
The plane set, the permission to cut through and the ordering epoch are decided in that phase 3 and written back to the health entry.
The TID is found in two registered stages of a search from the rotating pointer (phases 3 and 0), committed to the tracker at phase 1, and its window bit is made live at phase 2.
The packet's bytes are written into the slot one byte at a time through the bit mask, as they arrive.
The slot keeps the packet as received, and byte 3 is replaced by the allocated TID as the packet is read out for a plane, in packets of types 0x1, 0x2, 0x3 and 0x8 only.
A descriptor (TID, kind, destination, epoch bit and issue sequence number) is pushed into the queue of each plane that the packet will go to.

When that plane's queue is empty, its transmit port is between packets, no replay or overdue probe waits for it, and the ordering rule lets the packet leave at once, the transmit port starts it straight from the receive path (cut-through).
The offer stands from the decision until the packet's last byte has arrived, so a plane that falls idle while the packet arrives still takes it.
Latency is measured from edge 0 to the phase-0 edge at which the plane's transmit pins first show byte 0, so it is always a multiple of four cycles.
It is 12, 16 or 20 cycles, depending on the offset between the memory phase and the slot phase, against a limit of 28 cycles, or 4 cycles more (at most 24) for a packet whose byte 0 cuts short a packet whose TID is being found.
A packet whose lookup is held behind two waiting ends or a count being taken back (section Units and pipeline) starts later by that wait.
A packet that is not cut through is sent from its replay slot when its descriptor reaches the head of the queue.
A copy that a plane starts late can still be leaving when the next host packet is dropped for its CRC or its framing, or when a FRAME with an illegal length follows.
It ends whole with its own good CRC, because the inverted CRC and the stop of a packet cut short apply only to the copies of the dropped packet, which is named by its TID.

The plane set of a packet comes from the active route table and the path state of its destination D.

* Route entry plane 1 gives plane A, 2 gives plane B.
* Route entry plane 3 gives both planes when CONTROL bit 4 (redundant send) is set. When it is clear, it gives the current plane set of D if that is a single plane, and plane A otherwise.
* A plane whose path to D has failed, or which has failed as a whole, is taken out of the set. If that empties the set, the other plane is used.
* When no plane is left, or the route entry plane is 0, the packet is refused with status 0x0003 (no route).
* A host response (type 0x9 or 0xD) always goes to a single plane. Where the set has two planes it uses the current plane set of D when that is a single plane, and plane A otherwise.

Host responses to remote requests take the same path and keep byte 3 as the host sent it, both in the slot and in cut-through.
The allocated TID only names their tracker entry and replay slot.

TID allocation and the duplicate window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker has 256 entries, one per TID.
Each destination has a 64-bit duplicate window in ``u_dup_ram``, indexed by ``TID[5:0]``.
A window bit is live from the allocation of a TID to that destination until the entry is freed, and idle otherwise.

A host packet or a probe to destination D takes the lowest TID t, in cyclic order from a rotating pointer, for which the entry is free, no descriptor of t is left in either egress queue, and window bit ``t[5:0]`` of D is idle.
The pointer then moves to t+1.
No two live TIDs of one destination therefore share a window bit, and at most 64 packets are live to one destination.
A request from a remote node takes the lowest free TID from the same pointer without a window bit, because no plane response will name it.
The pointer starts at 0 after a core reset.

A host packet for which no TID can be found is refused with status 0x0002.
A remote request for which no TID is free is dropped, as given under Host-ready map and host transmitter.
A probe waits for its next chance.

The allocator serves one requester a slot, the host first, then remote requests of plane A and of plane B, then probes of plane A and of plane B.
A remote request that waits holds a staging buffer of its port, so it goes ahead of the probes.

All window writes are single-bit writes through the bit mask.
A bit is made live at allocation and idle at free, and no write carries a stale copy of the other bits.

Tracker entry and states
~~~~~~~~~~~~~~~~~~~~~~~~

A tracker entry is 48 bits and holds the destination (8 bits), the packet's source ID (8), the plane set (2), the kind (3), the state (2), the number of copies out (2), the ordering epoch bit (1), the issue sequence number (11) and a stamp (11).
The host's TID and the packet length stay in the replay slot, which is the slot of the entry's TID.
The order of the fields belongs to the RTL.
The kinds are request (expects a response), posted (plain write or a packet of an unknown type), host response, probe, and remote request.

A copy is out from the end of its send until a response to it comes back or the drain timeout passes.
The queued flags, one per TID and plane, are held in flops beside the tracker.
A queued flag is set when a descriptor is pushed and cleared when the last byte of that copy has been read from the slot, or when the copy is cancelled.
A cancel while the copy is being sent makes the transmit port finish it with an inverted CRC, and such a copy is not expected back.
A copy whose last data byte has already been read when the cancel is made, or is read in that cycle, leaves whole, so it is not cancelled but stays out.
A TID is never allocated while a descriptor naming it is still in either queue, whether its copy is still to be sent or was cancelled.
A cancelled descriptor that is still waiting in a queue would otherwise come alive again under the next packet of that TID and send it ahead of the packets queued between them.
Each TID therefore also has a flag per plane that is set when a descriptor is pushed and cleared when the queue drops that descriptor, sent or discarded.

The stamp counts in units of 64 core cycles, and a tick is four units (256 cycles).
It is written at allocation, again when the entry is replayed, and again when it becomes answered, by its first good response or by its timeout.
The request timeout therefore counts from allocation and starts again at a replay, and the drain timeout counts from the answer.
A limit of N ticks is passed when the age (the unit counter minus the stamp) exceeds 4N units, so no entry expires before N full ticks.
Ageing visits the entries in turn in the tracker's spare cycles, and with 256 entries live a full pass can take 1,024 cycles.
A timeout of N ticks therefore takes effect no earlier than N x 256 and no later than N x 256 + 1,280 cycles after the stamp.

The age is an 11-bit difference, so it is correct up to 2,047 units.
The largest age that is compared is a limit of 255 ticks (1,020 units) plus 20 units for a late visit.
A timed-out request is aged against its drain timeout while it waits for delivery to the host, and one whose copies are back or drained is marked so, after which its age is never compared again.
No compared age therefore passes 1,040 units, well within the 11 bits.

The issue sequence number counts the packets from the host, one number each, so that no two live entries share a number.
Sequence numbers are kept as issued and compared only as 11-bit differences in the replay engine, so no set is rewritten when a replay starts.
Entry a comes before entry b when bit 10 of b minus a is 0, which orders two entries correctly when they were allocated within 1,023 host packets of each other.
The host sends at most one packet every 32 cycles, so 1,023 host packets span at least 32,736 cycles (about 128 ticks).
Every entry that the engine compares by number is live, and the limits below keep two live entries within that span.
A timed-out request that a scope's scan finds only to cancel its queued copy can outlive the span (its request timeouts, one per replay, and its drain timeout add up), so it is sorted ahead of every other member of the building set and never compared with them by number.
A request can be replayed only while it is issued, which lasts at most REQUEST_TIMEOUT ticks and 1,280 cycles from its allocation and as long again from each replay, and each replay needs a failure of the plane that then carries it.
A posted packet can be replayed only while it is queued, and the ordering rule holds it there at most until the request ahead of it stops counting, which that request does once its copies are back or drained after it is answered or times out (see the transitions below), delivered to the host or not.
Each replay of that request starts its request timeout again, and each replay needs a failure of the plane that then carries the request.
A take renames both sets of the destination to the surviving plane, so the posted packet normally leaves once the replay ahead of it has been sent.
Its wait grows with the replays only when it is itself replayed from the other set behind that request, which needs the destination's path on the surviving plane to have failed first, so that both travel on a failed path.
With r replays the wait is at most (r + 1) x REQUEST_TIMEOUT + DRAIN_TIMEOUT ticks and 2,560 cycles of ageing.
The replay order is therefore exact while (r + 1) x REQUEST_TIMEOUT + DRAIN_TIMEOUT is at most 117 ticks for the largest number r of replays that one request meets, since 117 ticks and 2,560 cycles of ageing make 32,512 cycles.
The reset values give 104 ticks with no replay and 144 ticks with one. The second case needs a destination whose paths on both planes have failed, where nothing is delivered, but the engine still compares the numbers, so software that must allow for it sets REQUEST_TIMEOUT to 26 ticks or less at a DRAIN_TIMEOUT of 64.
Release 1.2 gave REQUEST_TIMEOUT + DRAIN_TIMEOUT as the bound, which left out the replays of the request ahead (design review row H11).
With larger settings a packet that has waited behind more than 1,023 host packets can be replayed after a younger packet to its destination.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - free
     - Available for allocation once both queued flags are clear.
   * - issued
     - Allocated. A request or probe waits for its first good response. A posted packet or host response waits to be sent. A remote request waits to be delivered to the host.
   * - answered
     - The first copy of the response was accepted, or the request timed out. The entry waits for delivery to the host and for its other copies, and stays out of allocation until every copy that was sent has come back or its age passes the drain timeout.

The transitions are these.

* A request or probe becomes answered at its first good response, or when its age passes the request timeout (probe timeout for a probe). A request that has not left can time out too. The error response for a request is written into its slot, and the entry leaves the replay engine.
* A timeout cancels the unsent copies of a request of which no copy has left. When one copy of a redundant request has left, the other is still sent, because it holds the request's place ahead of later packets on its plane, and its response is then a late copy.
* A copy that is still queued for a failed plane is never sent by that plane. A timeout cancels such a copy whether or not another copy has left. When the plane or the path fails after the timeout, the ageing visit or the replay of that plane cancels it, whichever comes first (see Ordering during a replay).
* The error response overwrites the request bytes in the slot, so it is written only once every copy still queued has been read out or cancelled, and the TID is marked ready for the host only after that write. A copy held behind a queue head that the ordering rule holds delays the error response by that wait.
* One error response at a time waits to be written. A request that times out while another error response waits, or while another is owed, stays in the issued state with the kind of a timed-out request, and its error response is owed. The ageing visit writes an owed error response when it next reads the entry, no other error response waits and no copy of the request is queued, so an owed one never takes the waiting place with a held copy (design review row J3). It marks an owed entry as no longer counting in the ordering rule as it does an answered one, and the entry keeps that mark through the write.
* An issued entry of either timed-out kind is never a replay candidate. The scan takes it only to cancel a copy still queued for the failed plane, and a response to it is a late copy (design review row J2).
* The ageing visit therefore never stops while an error response waits for a held copy, so the drain timeouts that free a held queue head still come (design review row H9). It pauses only for the few cycles in which an error response whose copies are all out of the queues is being written, and it takes only the event slots that a running scope's scans leave (row J4).
* A timed-out request stops counting in the ordering rule once no copy of it is queued and every sent copy is back or its drain timeout has passed, whether or not its error response has reached the host. The ageing visit marks it so, and it is freed at its delivery.
* A posted packet or host response is freed when all its copies have been sent or cancelled. This happens at the sent event of the last copy to leave, or at the take that cancels a copy on a failed plane after the other copy has left.
* A remote request is freed once it has been delivered to the host.
* An answered entry is freed when its packet to the host has been delivered (where there is one), no queued flag is set, and either every copy that was sent is back or its age has passed the drain timeout.

The drain timeout must exceed the planes' longest round trip.
Freeing on the last copy rests on the assumption that a path never delivers one response twice (see What the design assumes of the planes).
Waiting for the drain timeout on every entry instead would hold each TID for 16,384 cycles at the reset value, which caps the part at 256 requests per 122.9 us, about 2.1 million a second.
Short packets at the full host rate (one 8-byte request every 32 cycles) need 4.2 million a second, so that wait would break the full rate.

Duplicate decision and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane receive port stages up to two packets in flops for the decision.
A packet takes a buffer at its byte 0 and keeps it only when it ends with a good CRC, so a packet that is cut short or fails its CRC leaves the buffer to the packet behind it (see Short packets).
A plane packet whose byte 0 arrives while both buffers of its port still hold packets is dropped whole and counted in counter 0x1E, even when a buffer is freed before it ends.
At the full port rate a staged packet is decided and written away before the next one ends, so the counter stays at 0 in operation.

At the end of a response (0xD or 0x9), once its CRC is good, the tracker entry of its TID and the duplicate window of its source are read, registered, and decided in one cycle.
The decision selects bit ``TID[5:0]`` of the registered window and compares it, with the entry's state, kind and destination.
The decision pipeline takes one response per slot, from the two plane ports in turn, and runs on the memory phase.
The path refresh and count update of a decision go to the health monitor through a one-entry holding register, so the next decision does not wait for the monitor to take them.
A decision starts only while that register is empty.

.. list-table:: Decision pipeline
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - Step
   * - 0
     - tracker entry and window read
   * - 1
     - read data registered, the allocation's tracker write of this phase forwarded into them
   * - 2
     - the allocation's window write forwarded, then the one-cycle decision
   * - 3
     - tracker entry written, queued flags of the answered request cleared, a window bit made idle by a free written

.. list-table:: Outcome of a response with source S and TID t
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - window bit idle, or entry free, or entry destination not S, or entry kind not request, timed-out request or probe
     - stray, dropped and counted
   * - entry issued, and not a timed-out request whose error response is owed
     - first copy, accepted, the entry becomes answered
   * - entry answered, or a timed-out request, its error response written or owed
     - late copy, dropped and counted as a duplicate

An accepted response to a request is written into its TID's replay slot, whose request bytes are no longer needed, with byte 3 restored to the host's TID, and the TID is marked ready for the host.
The request's queued flags are cleared in the same cycle, which cancels its unsent copies.
A copy that is being sent at that moment finishes with an inverted CRC, because the rest of its bytes now come from the response, and the plane drops it.
A copy whose last data byte has already been read stays out, and its response is a late copy.
An accepted maintenance response to a probe goes to the health monitor and never to the host.
A good response, first, late or probe, takes one from the copies out, and refreshes its path (see Health and probes).

Requests from remote nodes (types 0x1, 0x2, 0x3 and 0x8 arriving from a plane) are written whole into the slot of a newly allocated TID and marked ready.
They reach the host unchanged.
A packet of any other type from a plane is dropped as a stray.

Because the decision loops through a read-modify-write of one entry and one window, and a second decision or an allocation for the same destination can be one or two cycles behind it, every write is forwarded into each registered window and entry of the same address that is still in the pipeline.
A tracker entry write is forwarded by TID, and a window bit write by destination, so the forward must compare the destination as well as the bit.
An allocation is forwarded into a later allocation in the same way as a decision, so that two allocations to one destination a cycle apart never take the same bit.
A memory read never shares a cycle with a write to the same memory, which the time slots ensure.
The A and B copies of one response can therefore meet at any offset, including the same cycle, and exactly one is accepted.
No stall is needed.
With complete forwarding a write of the whole window would also be correct, but the single-bit writes are kept, so that a missed forward could corrupt only the bit written.

Ordering
~~~~~~~~

Requests to one destination reach it in the order in which the host sent them, whatever route swaps and failovers happen between them.
The rule works on plane sets ({A}, {B} or {A, B}) and on counts of unanswered packets kept in the health entry of each destination D.

* D has a current plane set and the count of unanswered packets allocated under it.
* D has at most one pending plane set, with a second count.
* A host packet to D whose plane set equals the current set, while no set is pending, joins the current set and may leave as soon as it reaches the head of its queues.
* A packet whose plane set holds a plane outside the current set, while none is pending, joins the current set instead when the newest host packet allocated to D before it expects no response and may still be on its way, and every plane of the current set is usable. The posted packet may still be on its way while the current count is not zero, and after the count has ended until the current set's bound (below) has passed.
* Any other packet whose plane set differs from the current set, while none is pending, starts the pending set. If the current count is zero it becomes current at once instead.
* While a set is pending, each new packet to D joins the pending set, whatever its route says. This defers a second route change for D until the first has taken effect.
* A packet of the pending set does not leave until the current count reaches zero. The pending set then becomes current with its count, and no set is pending.
* The pending set becomes current at the moment the count reaches zero when that end is an answer, or the drain of a request sent on the current set, and the current set is not marked (below), or when the pending set lies within the current set. A request that timed out is drained once its sent copies are back or its drain timeout has passed, whether or not its error response has reached the host.
* A current set that ends in any other way (a posted send, a request that timed out unsent, an undo), or that is marked, hands over at once when no posted packet has been sent on its planes within the last DRAIN_TIMEOUT ticks, and otherwise at its bound, which passes DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks after the count reached zero. Such an end with no set pending sets bit 31, so that the next packet keeps the current planes until the bound has passed.
* A current set is marked once one of its requests has ended unsent, that is when the request's count ended after its timeout with no sent copy out.

Each destination keeps an epoch bit (bit 30 of its health entry) that names its current set, and each tracker entry records the epoch bit under which it was allocated.
A packet belongs to the current set when its bit equals its destination's, and to the pending set otherwise.
The destination's bit toggles when the pending set becomes current, so no entry needs to be rewritten, and a queue head may leave when its bit equals its destination's.

A packet counts from its allocation until its first good response is accepted, or, for a packet that expects no response, until all its copies have been sent or cancelled.
A sent copy of a posted packet says nothing of when it arrives, and the transit times of the two planes can differ by thousands of cycles, so a packet moved to another plane behind it could reach D first.
The packet after a posted one therefore keeps its planes and follows it on each path, and the move waits for a packet that expects a response, whose answer shows that every packet ahead of it on its path has arrived.
A request that ends by its timeout shows this only when a copy of it was sent and its drain timeout has passed, so a request that timed out unsent is treated as the posted packets ahead of it.
An answer shows only what was sent ahead of the answered request: a posted packet sent after it, ahead of a later request that then timed out unsent, may still be on its way when the answer comes.
The mark therefore makes a set in which a request ended unsent end as one that ended unanswered, whichever packet ends it.
It is set for every request of the set that ends unsent, also one that a later answered request follows, which only makes such a move wait longer.
With no set pending, bit 0 of the pending count field (bits 13:7) holds the mark while the current set counts.
When a set starts pending, the mark moves into the current count: no packet joins the current set while a set is pending, and the host ingress takes back a refused packet's count before the next lookup, so the current count is then at most 64, and a marked set holds 64 + its count in bits 6:0.
A marked set of 64 packets leaves no room for that, so the next packet to D keeps the current planes; it finds no free TID and is taken back (section TID allocation and the duplicate window).
The mark is kept in these fields because the entry's 32 bits are all taken.
Bit 31 of the health entry records whether the newest host packet allocated to D expects no response.
It is written at each allocation, and set when a host packet to D is dropped after its allocation, because the bit then no longer describes the packet before it.
It is also set when a request of a pending set ends unsent, which is then treated as the posted packets ahead of it once its set has become current.
The host ingress sets it in the host's own health access, at the first phase 1 after the drop and before the next packet is looked up, since the tracker can take the dropped packet's end some slots later.
A packet cut short while its TID is being found therefore delays the lookup of the packet that cut it by one slot.
A plane set within the current set, such as {A} after {A, B}, is taken as before, because each of its planes already carries a copy of the posted packet ahead of the new one.
A host response is the exception, because it always travels on one plane. One that joins a pending set of both planes is sent on the plane that it chose (section Request path), so a later packet on the other plane alone can reach D before it, and a host response keeps its order only against the packets on its own plane.
A posted packet counts until all its copies have been sent or cancelled, so every posted packet of a set has been sent when the set's count reaches zero, and the drain timeout, which exceeds the planes' longest round trip, bounds their arrival from then on.
Each plane has a counter that is loaded with DRAIN_TIMEOUT + 1 while a sent event of a posted packet waits in its queue, and counts down once a tick.
When a set ends with the counters of its planes at zero, no posted packet is on its way on them and the bound has passed already.
Otherwise the bound is fixed when the set ends, so traffic that follows, to D or to other destinations, does not move it.
The health entry keeps the bound of a set that ended unanswered as a deadline, rounded up to a multiple of eight ticks, in a count field that is free while it waits.
With a set pending, the current plane set (bits 15:14) is 0 and bits 6:0 hold the deadline while it waits.
With none pending, bits 13:7 hold it once the current set has ended: the access in which the set ends writes it, and later accesses keep it while bit 31 is set.
HEALTH_LOW reads a deadline as a count of 0.
A pending set sends nothing before it becomes current, so it becomes current with its own bound passed, unless a replay has merged it into the current set.
Every access of the entry applies a bound that has passed before anything else, so a packet whose lookup comes after the bound is routed by the sets that follow it.
The deadline is compared with a tick counter that wraps every 1,024 ticks, so a visit of the entries in turn, two destinations a tick, applies a passed bound within 128 ticks where no traffic comes.
No TID is held, so posted packets to one destination keep the full rate, and nothing changes while the route does not.
The cost is that a route change of a destination that is sent posted packets waits for its next request, or for the bound after its own posted traffic stops, and software that must move such a destination at once sends it a read after the swap.
Holding a posted packet until the drain timeout after its send would also keep the order, but it holds a TID for each destination written in the last 64 ticks at the reset value, and a read behind a swap would wait longer than the reset request timeout of 40 ticks.
A request that times out counts until no copy of it is queued and every sent copy is back or its drain timeout has passed, because a copy that has left may still reach the destination until then, whether or not its error response has reached the host.
A redundant request counts once, in the set {A, B}, and leaves on both planes.
The egress queue reads the health entry of its head's destination at each packet boundary, and holds the head while the rule forbids it to leave.
A replay changes the rule for the destinations in its scope, as given under Failover scope and replay.
Cut-through is taken only when the rule lets the packet leave at once.
The counts change by read-modify-write of the health entry, from allocation, answer, send and timeout, so, as in the duplicate decision, each health write is forwarded into the registered entries of the same destination still in the pipeline.
This covers a route swap and a failover alike, and a replayed request keeps its place in the set under which it was allocated.

The rule cannot deadlock, because no packet waits for a younger one, and a scan under way ends by itself.
A packet of the pending set waits for packets of the current set, which were allocated before it.
A queue holds its descriptors in allocation order, so each of those that is still queued is ahead of every younger packet of its plane.
During a replay a queue head of the surviving plane also waits for the replay engine, first for a scan under way and then only for members older than itself (section Ordering during a replay).
The engine sends its members oldest first, and a member that the rule holds waits only for older packets of its destination, which are ahead of every head younger than the member, or already sent.
A count that is held only by a copy queued for a failed plane or path ends at the next ageing visit of its entry, which cancels that copy (section Ordering during a replay).
Each wait therefore ends with an answer, a send, or a request timeout and its drain, so a replay always ends and both planes send again.
A hand-over that waits for its bound ends at most DRAIN_TIMEOUT + 10 ticks after the old set's count reached zero.
The reset value of the current set does not matter, because no packet is counted after a reset.

Note that the second copy of a redundant write can reach D after a later request, because a request counts only until its first copy is answered.
A destination that is sent redundant writes must therefore drop the second copy of a write that it has already applied.
Holding each copy until the copy of the previous request on the other plane is answered would avoid this, at the cost of a second pair of counts per destination, and is not done.

Egress
~~~~~~

Each plane's 256x32 buffer is a queue of descriptors, one word each, so it holds as many packets as the tracker has TIDs and cannot overflow.
The bytes are read from the replay store at send time.
At each packet boundary the queue sends, in order of priority, a replay descriptor, then a probe that is overdue, then its head if the ordering rule and the replay-pending flags allow it, then a due probe if the queue is empty.
A head whose queued flag for this plane is clear was cancelled and is discarded without a byte on the wire.

When the last byte of a posted packet or host response has been read, or a failed plane drops a replay of one, the queue reports it to the tracker as sent, which frees the entry and ends its count in the ordering rule.
The queue keeps up to six sent events for the tracker.
From two waiting they go ahead of the replay takes in the tracker's choice, and from four the queue starts no packet, cut-through or replay drop.
At most two packets are under way when that hold begins (one being sent and one loaded behind it), so the six places are never all taken and no sent event is lost, and an assertion holds the queue to this.
The hold is reached only when the tracker has left two sent events of one plane waiting for about two packets, and a port then pauses at a packet boundary until one of them has been taken.
Release 1.2 kept one sent event behind the takes, and a run of takes with health updates held it for longer than a packet, so that the next one overwrote it (design review row H10).

All six port directions move one byte every slot whenever they have one to move, also through a failover.
The unanswered requests of a failed plane and the new traffic behind them wait as tracker entries, and the host is refused only when no TID can be allocated.

Route tables and swap
~~~~~~~~~~~~~~~~~~~~~

Two 256x16 tables, indexed by destination ID, hold the route entries.
One is active and the other is the standby table.
Bits 1:0 of an entry give the plane (0 none, 1 A, 2 B, 3 both), and bit 2 says whether the destination is probed, which it is only when the plane is other than 0.
The SPI writes only the standby table and reads both.

A swap is requested by COMMAND bit 0, or by a plane failure while CONTROL bit 1 (automatic swap) is set.
It takes effect at the end of the host packet being received, or at once when none is, so a packet is never looked up in two tables.
STATUS bit 1 shows a swap that is pending, and STATUS bit 0 the active table.
A second swap request before the first has taken effect is absorbed into it.
The post-reset sweep clears both tables to 0, so no destination has a route until a table is written and swapped in.

Health and probes
~~~~~~~~~~~~~~~~~

The health entry of each destination is 32 bits.
The SPI reads it through HEALTH_LOW and HEALTH_HIGH.

==========  =========================================================================
Bits        Field
==========  =========================================================================
6:0         unanswered packets under the current plane set (0 to 64, or 64 + the count when marked beside a pending set, section Ordering)
13:7        unanswered packets under the pending plane set (0 to 64; with none pending, the mark in bit 7, section Ordering, and HEALTH_LOW reads the field as 0)
15:14       current plane set (0 none, 1 A, 2 B, 3 both)
17:16       pending plane set (0 none)
21:18       consecutive misses on plane A
25:22       consecutive misses on plane B
26          path on plane A failed
27          path on plane B failed
28          good response from plane A since the sweep pointer last passed
29          good response from plane B since the sweep pointer last passed
30          epoch bit of the current plane set
31          newest host packet allocated to the destination expects no response
==========  =========================================================================

While a hand-over waits for its bound, bits 6:0 or 13:7 hold its deadline in place of a count, and HEALTH_LOW reads that field as 0 (section Ordering).

A probe sweep starts every PROBE_INTERVAL ticks while CONTROL bit 0 is set, or when the previous sweep ends if that is later.
No sweep starts while the receive ports are closed, because a probe sent then would have its answer discarded and count a miss (design review row K1).
The ports are closed from a core reset until they open after the quiet period (section Core reset), which needs both ready and the slot timer's lock.
The interval count runs on during that time, so a sweep that falls due there, by PROBE_INTERVAL or by a plane restore, starts in the first cycle in which ready and the lock are both set.
That is at most three cycles before the ports take their first byte, far less than a probe's round trip.
Each plane then has one sweep and no backlog, however many intervals have passed.
Each plane has a sweep pointer, which walks the destinations from 0 to 255.
A sweep ends when its pointer has passed destination 255.
At each destination whose active route entry has the probed bit set and a plane other than 0, a probe becomes due on that plane unless the path or the plane has failed, or a good response from D on that plane has arrived since the pointer last passed D (bit 28 or 29 of the health entry).
The pointer clears that bit as it passes, and it waits at a due probe until the probe has been sent or dropped.
A good response of any kind refreshes its path as a probe answer would, so a busy path needs no probes.

A due probe is sent at a packet boundary of its plane when the plane's queue is empty.
A probe that has been due for PROBE_OVERDUE ticks goes ahead of the queue head at the next packet boundary of its plane.
Probes therefore still run on a saturated plane, at most one in PROBE_OVERDUE ticks, and they never crowd out its traffic.
A probe is a maintenance read of length 0 with byte 1 the destination, byte 2 OWN_ID, byte 3 a probe TID from the tracker, and bytes 4 and 5 zero.
Its entry times out after PROBE_TIMEOUT ticks.
PROBE_TIMEOUT must be shorter than PROBE_INTERVAL, so that a path never has two probes out.

A probe that times out is a miss on its path.
A request that times out is a miss on each plane that carried a copy of it, so a dead path under load fails without probes. A copy that is still queued at the timeout was not carried, and its plane counts no miss (design review row J7).
Any good response from D on plane P sets the path's miss count to zero.

Path and plane failure
~~~~~~~~~~~~~~~~~~~~~~

A path fails when its consecutive misses reach MISS_THRESHOLD (a threshold of 0 disables this).
A plane fails when at least one destination has the probed bit set and a plane other than 0, and every such destination has a failed path on it, or while CONTROL bit 2 (plane A) or bit 3 (plane B) is set.
The first condition is checked at the end of each sweep of that plane, so a plane failure follows the failure of its last path within one sweep.
The check reads only the path failure bits, so a sweep that runs while the CONTROL bit fails the plane finds its good paths alive.
A plane failure takes all paths on it out of use.

A detected failure holds until COMMAND bit 2 (plane A) or bit 3 (plane B) restores the plane, which clears its path failures and miss counts.
The restore is taken when it is written, or when the plane's replay-pending flag clears if the flag is set then.
Its paths are cleared by a restore sweep, which waits for the ports like any other sweep.
A sweep of the plane that is under way when the restore is taken stops at its next route read without the check, and the restore sweep starts in its place.
A plane that is failed when the restore is taken, or at any time while its restore sweep is pending or under way, stays failed until that sweep has passed destination 255.
No path of it can then fail ahead of the sweep and be cleared by it.
The restore sweep takes 12 cycles a destination (3,072 cycles) when no other health update competes with it.
A restore of a plane that is in service leaves it in service, and a path of that plane that fails ahead of the restore sweep is cleared by it.
A restore written in the quiet period finds nothing to clear, since the sweep after the reset has cleared every path, and its restore sweep runs when the ports open.
A plane failed by CONTROL is restored by clearing the CONTROL bit, or at the end of a restore sweep that runs then.
No probes are sent on a failed path or plane, and failed paths never recover by themselves.
A probe that its plane had already loaded for sending when the failure was declared still leaves at that packet boundary, whole and with its own CRC, and is not held behind the replay.
It counts as sent, and as a miss if it goes unanswered, because a probe is counted as sent when it is loaded.
A due probe that is not yet loaded when its path or its plane fails is dropped, also when it already has a TID.
It is never sent and counts neither as sent nor as a miss, and the queue reports its TID to the tracker as sent, which frees the entry.
A plane failure with CONTROL bit 1 set also requests a route swap.

Failover scope and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

A failover has a scope, either a whole plane or one destination on a plane.
A plane failure puts every destination in the scope, and a path failure puts its own destination.
A failure sets the replay-pending flag of its plane (STATUS bit 4 for A, bit 5 for B).

The entries that a failure of plane P would replay are the replay candidates of P.
They are the requests in the issued state whose plane set is P alone, whether their copy was sent or is still queued, and the posted packets and host responses in the issued state whose plane set is P alone and whose copy is still queued.
A redundant request has a copy on each plane, so it is not a candidate, and a failure only cancels its copy on the failed plane.

Ready sets
^^^^^^^^^^

The replay engine keeps a ready set for each plane, so that a replay can start sending in the cycle in which its failure is declared.
A ready set holds up to ``N_REPLAY_DESC`` candidates of its plane, each with its TID, destination, issue sequence number and a posted bit, in issue order from its first place.
It is always a prefix of the plane's candidates in issue order, which means that every candidate older than its newest member is a member.
A set that holds every candidate of its plane is complete.

* A host packet that is a candidate when it is allocated joins the set at its top place if the set is complete and the top place is free. If the set is full, the packet stays out and the set is no longer complete.
* A member leaves when its request is answered or times out, when its entry is freed, when the replay engine takes it, and, for a posted packet or host response, when its queued flag for the set's plane clears, that is when its last byte has been read or its copy is cancelled.
* A place left empty closes by one place a cycle, every member above it moving down, so the top place is free whenever the set holds fewer than ``N_REPLAY_DESC`` members.
* A replay onto a plane, or the cancel of the failed copy of a redundant request, makes an old entry a candidate of the surviving plane out of issue order. It therefore empties the surviving plane's ready set and marks it incomplete.
* When a scope of plane F starts, F's ready set becomes the first set to be sent, in place, and is marked incomplete, so it takes no new members (section Replay).
* While no scope is being replayed, the engine fills an incomplete set again during one pass of the tracker's ageing visit, which reads every live entry. It sorts the candidates that the visit reads, and those allocated during the pass, each once, into the building set, keeps the ``N_REPLAY_DESC`` oldest, and copies the result over the ready set at the end of the pass, complete if no candidate was left out. The pass uses no tracker cycles of its own.

A failure that comes before the refill of a set has ended, such as a second failure soon after the first, starts its replay from the set as it stands, or from a scan when the set is empty.
The ready sets that a scope has emptied are refilled after it, one pass each, so a failure in those passes starts its replay from a scan.

Every ending event reaches the engine with a TID on the tracker's flag port, which names one TID a cycle: the duplicate decision's answer, free and cancel in phase 3, the ageing visit's timeout, free or cancel in phase 1, and a queued-flag clear of plane A in phase 0 and of plane B in phase 2.
The engine registers that TID once and compares it with every member of the three sets, so each member has one compare for all its ending events.
A cancel comes a cycle after its flag-port cycle and meets the registered TID.
Assertions in the engine hold the answer, the queued-flag clears and the cancel to the flag port's TID.

The engine holds three sets of ``N_REPLAY_DESC`` places in flops.

.. list-table:: Replay engine sets
   :header-rows: 1
   :widths: 20 20 60

   * - Set
     - Bits a place
     - Use
   * - plane A set
     - 29
     - ready set of plane A, and the set being sent while a scope of plane A is replayed
   * - plane B set
     - 29
     - the same for plane B
   * - building set
     - 31
     - the refill of a ready set, or the next set of a scope, sorted by insertion; a member that ends keeps its place as dead, so that the set stays the oldest found

A place of a plane set holds a valid bit, the posted bit, the destination (8 bits), the issue sequence number (11) and the TID (8).
The building set adds the dead bit and a bit for a timed-out request that a scan found only to cancel its copy, which sorts ahead of the others (section Tracker entry and states).
A plane set is sent from its first place where it stands, and the building set is copied into a plane set at the end of a refill, or when the set being sent has gone.

Replay
^^^^^^

Scopes of different planes are replayed one at a time, in the order in which their failures were declared.
A later failure of the plane whose scope is being replayed joins that scope, whatever the number of its failed paths, and a failure of the whole plane makes the scope cover every destination.
A head that waited for a scope queued behind the running one could hold the very packets that the running replay waits for, so a failure of the same plane is never queued behind it.
For each plane the engine keeps a map of 256 bits in flops, one a destination, written in the same cycle as the path-failed bit of the health table, set by a path failure and cleared by the restore sweep.
A scope of plane F therefore covers every destination whose path on F has failed, which is exactly the set of destinations whose queue heads on the surviving plane wait for the engine (section Ordering during a replay), also those whose paths failed in an earlier scope of F that has ended.
Every compare of a destination with the scope (the scan, the first member of the set being sent and the surviving plane's queue head) reads one bit of the map.
A path failure shows in the map a cycle before its scope entry reaches the engine's queue, and the scan takes it in only when the entry is absorbed, so no head of the surviving plane is let go while a scope entry of the plane being replayed waits.
Release 1.2 held the four destinations of the running scope, so a fifth path failure of the same plane waited behind the running scope until a request timed out (design review row H5), and a destination of an earlier scope held the surviving plane's queue (row J1). The two maps cost 512 registers and their decode and read multiplexers (size-05).

The replay of a scope of plane F starts a few cycles after the failure is declared, once the host packets that were routed before the declaration have been allocated.
When F's ready set was complete at the declaration, the first packet that the replay sends starts on an idle surviving plane within 48 cycles of the failure, counted for a plane failed by command from the 40th ``spi_sclk`` edge of the CONTROL write (the write's crossing, the scope's start, the take and the first-byte latency of section Request path).
F's ready set then becomes the first replay set in place.
The engine sends its members on the surviving plane S from their replay slots, oldest first, and a member outside the scope is dropped when it comes first.
Meanwhile it scans the tracker for the candidates of the scope that are not in that set, keeps the ``N_REPLAY_DESC`` oldest of them by issue sequence number in the building set, and copies the building set into F's set when the first has gone.
It scans again for the set after it while each set is sent, and when its ready set held nothing usable the first set comes from the first scan.
When the scope grows, F's set is dropped but for a member whose take has started, and the scan starts again, so the dropped members come back in issue order beside the older entries of the grown scope.
A scan whose building set overflowed and whose kept members have all ended since is started again, because it tells nothing of the candidates left out.
A timed-out request of the scope whose copy is still queued for F is found by the same scan, and only that copy is cancelled.

The engine takes an entry only once its host packet has ended, so that the slot it sends from is whole, and a host packet that ends with a CRC or framing error is passed over.
At the take the engine checks the entry's state, kind, plane set, destination and issue sequence number, so that an entry freed and given again since it was found is passed over.
The member being taken stays in the first place of F's set from the cycle its take starts until the take is done, and an ending event for it in that time is left to this check.
Taking an entry clears its queued flag for the failed plane, so the failed plane's queue discards that descriptor without sending it, and sets its queued flag for the surviving plane.
A cancel, an accepted response or a timeout therefore stops the replayed copy like any other copy, and one that is being sent ends with an inverted CRC.
The take also changes the entry's plane set and writes its stamp again, and the replayed copy is out once its send has finished.
A copy sent on the failed path before the failover stays out until the drain timeout, because no response to it will come.
The replay does not wait for those copies to be answered or to drain, because the failed path is assumed silent.
A redundant request that already has a copy on the surviving plane is not replayed, and only its copy on the failed plane is cancelled.
When the replay engine takes an entry, or cancels the failed copy of a redundant request, it also takes the failed plane out of the current and pending sets of the entry's destination, and a set of the failed plane alone becomes the surviving plane.
The replayed packets then belong to a set that names the plane they travel on, so that after a restore a new packet routed to the restored plane waits for them as a change of set.

Taken entries are offered to the surviving plane's queue one at a time.
While the queue holds an offered descriptor back under the ordering rule, the engine goes on taking, so that cancels and drops are not held up, and one more taken entry can wait beside the offered one.
Of that entry and the next one of the set, the older is offered first, unless the next one is held back as given under Ordering during a replay.
When the scope grows while the queue holds an offered descriptor back, the engine takes it back and offers it again in issue order, after any older entry that the grown scope adds.
An entry whose take is under way when the scope grows is treated in the same way once it has been offered.

When a plane fails, a packet that its transmit port is sending ends with its next data byte and an inverted CRC, so that its receiver drops it.
Its copy is still queued until its last data byte has been read, from the slot or, for a packet cut through, from the host receive path, so the replay sends it on the surviving plane.
A copy whose last data byte has been read finishes with its CRC and is not replayed.
A plane failed by command can still be delivering, and the cut keeps it from handing the destination a packet that the replay then sends a second time.
A path failure cuts the packet under way to its destination in the same way.

A replayed request may already have reached its destination, with only its response lost, and it is then applied twice.
Because the replay follows issue order and every unanswered request after it is replayed too, the destination ends with the newest write, and no request that the host has seen answered is undone.
This rests on the assumptions in What the design assumes of the planes.

A response that arrives for an entry held in a set removes it.
The scope ends once every descriptor of it has been sent and a scan that started after the scope last grew has found nothing outside the sets already taken.
The flag clears at the end of the scope.
A probe in a failed scope is not replayed and ends by its timeout.
An entry is replayed even when its destination's path on the other plane has failed too, and it then ends with its response or its request timeout.

When the surviving plane has failed as a whole, nothing can be sent, and the scope runs on without sending.
Each of its candidates is taken as usual, but a posted packet or host response is dropped and freed, and a request is left without a queued copy to end by its request timeout.
A descriptor that was offered to the surviving plane before it failed is dropped by that plane as if sent.
The scope then ends, so that both planes can be restored, and neither plane sends an old packet afterwards.

Ordering during a replay
^^^^^^^^^^^^^^^^^^^^^^^^

A replay descriptor obeys the ordering rule like a queue head, so a packet of a pending set is not replayed until the current count of its destination is zero.
While a replay descriptor is held, the surviving plane's queue goes ahead, and the packets that the replay waits for are among those it sends.
While the flag of plane F is set, a packet to a destination in a failed scope of F is never cut through.
A plane that has failed as a whole sends nothing, and discards the descriptors whose queued flag has been cleared.
On a plane whose path to a destination has failed, a queue head to that destination leaves the queue unsent while the flag is set.
Its queued flag stays set, so the replay takes its entry, and the queue behind it is not held up.

On the surviving plane, a queue head to a destination in a failed scope of F leaves only when no entry of its destination older than it is still to be replayed.
The replay engine decides this while it replays the scope that holds the destination.
Every entry of that destination still to be sent, in the set, offered or waiting beside the offered one, must be younger than the head, and the candidates not yet in a set must be known to be younger too.
They are known to be younger than the member in the top place of the set being sent when that set came from a full ready set or from a finished scan, and none are left when the ready set was complete at the declaration or a scan has found nothing outside the sets.
An incomplete ready set whose top place is empty at the declaration tells nothing of them.
Once a scan has ended, the candidates outside the set being sent are those that it kept for the next set and those that it left out.
A kept member can be older than every member of the set being sent, because the ready set holds only entries of the failed plane alone.
A timed-out request, and an entry with a copy on each plane, is found only so that its take cancels the failed-plane copy, and it never sends a packet.
Such a member, and a member that has ended, never holds a head, and the head can be the surviving copy of such an entry.
A member that only cancels sorts ahead of those that send, whatever its age, and is never let into the top place of the building set.
When every other place holds such a member, the next one is left out and the set is marked overflowed, so that a later scan finds it again.
The top place of a full set therefore holds a member that sends, or is empty when only members that cancel were left out.
The entries left out that send are younger than that top member, which bounds them also when it has ended.
A head older than every kept member that sends therefore leaves under the rule above, also while the next set waits for the set being sent to go.
A head thus waits only for members that send and are at or before it in host order.
Such a member waits only for the ordering count of its destination, which copies older than the member hold, and these are ahead of the head on the surviving plane or are replays ahead of the member.
A taken entry older than the surviving plane's queue head waits only for copies older than itself, and none of these is queued on that plane, since the head is the oldest packet queued there, so the entry never waits for the head or a packet behind it.
A taken entry younger than the head can wait for a copy queued behind the head, and the head can then come to wait for an older entry that a grown scope adds.
A member younger than the head is therefore not taken while the offered entry, or the one waiting beside it, is younger than the head too, and the waiting entry is then offered first.
While the queue holds an offered descriptor back, a waiting entry older than it takes its place and is offered first.
The older entry of a grown scope thus finds the other place and is offered ahead of the held one, however often the scope grows.
No wait closes a circle, so every wait of the replay ends.

Only the surviving plane's queue is held by this rule, so the engine compares the members of F's set with that one queue head.
A complete ready set with no member to the head's destination therefore lets the head go at once.
After the scope grows, the head waits for the end of the new scan.
Until then the head waits.

A take that empties the failed plane out of a destination's sets can leave both its current and its pending set naming the surviving plane S.
A queue head of that pending set on S may then leave without waiting for the current count to reach zero, under the rule above while the flag is set and at once after it has cleared.
Every packet of the current set that has still to reach the destination travels on S ahead of it, either from the queue or as a replay that the rule makes it wait for, and S delivers in order.
A replay descriptor of that pending set still waits for the current count, because it goes ahead of the queue.

A copy queued for a failed plane, or for a failed path, is never sent, and the take that cancels it comes only with the set into which the scan sorted its entry, after the set being sent has gone.
A member of the set being sent can wait for the ordering count of that entry, so the replay would wait for itself.
The ageing visit therefore cancels such a copy of a timed-out request, and of a posted packet with a copy on each plane.
A timed-out request then drops the failed plane from its plane set, and a posted packet whose other copy has left is freed.
The count of the entry then ends as it would after the take, and the take finds nothing left to cancel.

Until a take renames it, a pending set can still name a failed plane, or a plane whose path to the destination has failed.
A new packet that joins such a set is sent on the other plane, as the take will rename the set, and never waits on the failed plane.

What the design assumes of the planes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replay, the free on the last copy and the ordering rule hold only if the planes and destinations behave as listed below.
The protocol models check the design under these assumptions, and model faults show what breaks without the silent failed path, without the loss rule and with a response delivered twice (see the document Protocol models).

* A path that has been declared failed is silent until it is restored. It delivers nothing after the failover, in either direction, so no copy sent on it before the failover can reach the destination behind a replay. A plane failed by command must meet this too, so software stops a working plane from delivering before it sets the CONTROL bit, because the replay starts at once.
* A path delivers in order in each direction, and once it has lost a packet for a destination it delivers no later packet for that destination in that direction until it is declared failed. A response delivered behind a lost one would let the replay of the older request undo the newer write.
* A path never delivers one response twice, and never delivers one request twice. A duplicate response that arrives after its entry has been freed and its TID reused would be taken as the answer to the new request.
* A destination that is sent redundant writes drops the second copy of a write that it has already applied.

The drain timeout must exceed the planes' longest round trip, and the quiet period after a core reset rests on the same figure.

Host-ready map and host transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``host_merge`` unit keeps a 256-bit ready map, one bit per TID whose replay slot holds a response for the host.
Accepted responses and the error responses for timed-out requests are marked in it.
The host transmitter picks the next ready TID in cyclic order from a rotating pointer and sends its slot.
The bit is cleared when the TID is loaded into the host slot reader, so that the search cannot pick the TID a second time while its words are still being read.
The reader counts as delivery the moment that it holds the whole slot, and only then may the entry be freed and its slot written again.

Remote requests are kept apart, in a queue of 16 TIDs in flops beside the ready map, in the order in which their slots are filled.
A rotating pointer alone could not keep that order, because the allocator hands out TIDs across a wrap.
A remote request that finds the queue full, or no TID free, is dropped and counted in counter 0x1D.
Refusals are sent from a refusal queue of four entries in flops.
The host transmitter chooses each packet while the one before it is sent, so that the packet's first word has been read when its slot comes.
When it chooses, it takes a refusal if one waits, and otherwise alternates between the ready map and the head of the remote queue when both have a packet.
A refusal can therefore wait behind the packet being sent and the one already chosen.
Refused packets and their error responses are at least 8 bytes long, so at most three refusals wait at once and the queue cannot overflow.
The order of responses to the host is therefore free.
Remote requests of one plane reach the host in the order in which their last bytes arrived, so the requests of one remote source keep their order when they travel through one plane.
Between the planes the order is free.
The allocator serves plane A's remote requests before plane B's in a slot, and a request from B can follow one from A whose last byte came a slot or two later.
The testbench compares the packets to the host as sets, apart from that order.

Error responses
~~~~~~~~~~~~~~~

The part answers a host request that it cannot complete with an error response.
It is a response (0xD) of payload length 0, with byte 1 the request's source ID, byte 2 the request's destination ID, byte 3 the host's original TID, and bytes 4 and 5 a status.

========  =====================================================================
Status    Cause
========  =====================================================================
0x0001    request timeout
0x0002    refused, no TID can be allocated
0x0003    no route, route entry plane 0 or no usable plane
========  =====================================================================

Good responses from the planes are passed with their status bytes untouched and byte 3 restored to the host's TID.

Refusals
~~~~~~~~

A host packet is refused at byte 1 when no plane is usable for it (status 0x0003), or when no TID can be allocated for it (status 0x0002).
That is the case when 64 packets are live to its destination, and it can also happen with fewer than 256 TIDs in use, because a free TID is taken only when no descriptor of it is left in either queue and its window bit of the destination is idle (section TID allocation and the duplicate window).
A refused packet gets no tracker entry and sends nothing to the planes.
A refused read, write with response or maintenance read is answered from the refusal queue, and a refused packet that expects no response is dropped without an answer.
Each refusal of a packet with a good CRC adds one to the refusal counter.
A remote request is never refused, because the remote requester, not the host, would need the answer, and it is dropped and counted instead.

CRC errors and the inverted CRC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host packet whose CRC fails is dropped and counted.
When it is already being cut through, the plane transmit port sends the inverted CRC of the bytes it sent, so that the plane drops it too.
A host packet that is dropped after its TID was allocated, for a CRC or a framing error, has its descriptors cancelled, and its entry and window bit are freed without a response.
A refusal is answered only once the refused packet's CRC has been found good, and a refused packet with a bad CRC is counted as a CRC error only.
The verdict on the host packet comes in the cycle after its second CRC byte is sampled, which is cycle 4n from edge 0 for a packet of n bytes.
A plane port that cuts the packet through at a latency of L cycles takes its last data byte in cycle L + 4n - 13 and loads its own first CRC byte at edge L + 4n - 8.
At 16 and 20 cycles the verdict comes before the last data byte is taken, but at 12 cycles it comes one cycle after, so the port must accept the mark that inverts the CRC until it loads its first CRC byte.
A cut-through shorter than 12 cycles would leave no time for the mark.
A transmit port whose source runs dry in the middle of a packet ends it at once with an inverted CRC and counts a transmit underrun.
That happens when a host packet that is being cut through is cut short by a FRAME mid-packet, which is also counted as a framing error.
Plane packets are acted on only after their CRC is good, so the host transmitter never needs the inverted CRC.

Short packets
~~~~~~~~~~~~~

A receive port takes the length of a packet from its byte 0 and counts every slot after that byte as one of its bytes until the length is reached, whether or not the slot is idle.
A packet that its sender ends early, as a transmit port does with an inverted CRC when its source runs dry, is therefore handled in one of two ways.
When the next FRAME comes before the declared end, the packet is a framing error (counter 0x13).
When that FRAME also carries an illegal length, the two packets count as one framing error, because the port counts one per FRAME.
Otherwise the idle bytes (0x00) that follow complete it, and the last two are checked as its CRC, so it fails its CRC and is counted as a CRC error of its port (0x10, 0x11 or 0x12) unless the CRC of its other bytes happens to be 0x0000.
Either way the packet is dropped, and the packet that follows it is handled normally.

On a plane port a short packet never holds a staging buffer, because the packet that cuts it short starts in the same buffer.
Short packets back to back therefore never fill both buffers, and they drop nothing but themselves.


SPI protocol and registers
--------------------------

The SPI slave works in mode 0.
The part samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes ``spi_miso`` on the falling edge.
A frame is 40 bits, most significant bit first, while ``spi_cs_n`` is low.

========  ===========================================================
Bits      Content
========  ===========================================================
39        1 write, 0 read
38:24     register address
23:16     turnaround, ``spi_mosi`` ignored, ``spi_miso`` 0
15:0      write data on ``spi_mosi``, or read data on ``spi_miso``
========  ===========================================================

A read crosses to the core after bit 24 by a toggle handshake, with the address held and the toggle passed through a two-flop synchronizer.
The core answers with held read data and an acknowledge toggle.
The SPI side synchronizes the acknowledge during the turnaround and loads the read data into the MISO shift register.
A write crosses after the 40th bit with its address and data held.
A frame shorter than 40 bits writes nothing, and the read that it started may still be executed, since reads have no side effects.
While the core is in reset, or before its post-reset sweep has finished, reads return 0xDEAD and writes are discarded.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5250
   * - 0x0001
     - CONTROL
     - RW
     - [0] probes enabled (reset 1), [1] automatic swap on plane failure (reset 1), [2] plane A failed by command (reset 0), [3] plane B failed by command (reset 0), [4] redundant send for route entries that say both (reset 1). Reset value 0x0013.
   * - 0x0002
     - COMMAND
     - WO
     - write 1 to [0] to request a route table swap, [1] to clear all counters and STATUS bit 7, [2] to restore plane A, [3] to restore plane B. Reads 0.
   * - 0x0003
     - STATUS
     - RO
     - [0] active table (0 is ``u_route_ram0``), [1] swap pending, [2] plane A failed, [3] plane B failed, [4] replay pending on A, [5] replay pending on B, [6] slot timer locked, [7] sync error seen (sticky), [8] ready (quiet period ended, the ports open once bit 6 is set too), [9] sweep done (CSR access accepted)
   * - 0x0004
     - OWN_ID
     - RW
     - [7:0] own device ID (reset 0x00)
   * - 0x0005
     - REQUEST_TIMEOUT
     - RW
     - [7:0] request timeout in ticks (reset 40, 77 us)
   * - 0x0006
     - DRAIN_TIMEOUT
     - RW
     - [7:0] drain timeout in ticks (reset 64, 123 us)
   * - 0x0007
     - PROBE_TIMEOUT
     - RW
     - [7:0] probe timeout in ticks (reset 8, 15 us)
   * - 0x0008
     - PROBE_INTERVAL
     - RW
     - [7:0] ticks between the starts of probe sweeps (reset 64, 123 us)
   * - 0x0009
     - MISS_THRESHOLD
     - RW
     - [3:0] consecutive misses that fail a path (reset 3)
   * - 0x000A
     - PROBE_OVERDUE
     - RW
     - [7:0] ticks after which a due probe goes ahead of the queue head (reset 16)
   * - 0x0010 to 0x001F
     - counters
     - RO
     - 16-bit saturating event counters, listed in the Prospero-RPM interface, section Counters
   * - 0x1000 to 0x10FF
     - ROUTE_STANDBY
     - RW
     - standby route table, one entry per destination, [1:0] plane, [2] probed
   * - 0x1100 to 0x11FF
     - ROUTE_ACTIVE
     - RO
     - active route table
   * - 0x1200 to 0x12FF
     - HEALTH_LOW
     - RO
     - bits 15:0 of the destination's health entry
   * - 0x1300 to 0x13FF
     - HEALTH_HIGH
     - RO
     - bits 31:16 of the destination's health entry

Bits of a register that are not listed read 0 and ignore writes.
Unused addresses read 0 and ignore writes.
A timeout or interval register (REQUEST_TIMEOUT, DRAIN_TIMEOUT, PROBE_TIMEOUT, PROBE_INTERVAL) written with 0 reads 0 and behaves as 1.
A table or health access waits for its memory's next free access slot, which the SPI frame's turnaround always covers.
A write to the standby table during a swap goes to the table that is standby when the write reaches the core.


Resets
------

Each clock domain has a reset of its own, and a reset of one domain alone leaves the other running.
No port accepts a transfer while the logic behind it is in reset or sweeping.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop reset synchronizer (``u_reset_sync``) on the core clock.
While it is asserted, all core flops are reset, the transmit pins go to idle (FRAME low, data 0x00), and the receive ports accept nothing.
A packet that was leaving when the reset arrived is cut off, and its receiver sees a short packet that fails its CRC.
The registers return to their reset values, and the counters to zero.

Release follows in three steps.

1. The synchronized reset is released two core cycles after ``rst_n`` rises.
2. A sweep of 256 cycles then writes all tracker entries free, all duplicate windows idle, all health entries zero and both route tables to 0. STATUS bit 9 is set at its end, and from then on SPI accesses are accepted.
3. A quiet period of 16,384 cycles follows, the reset value of the drain timeout. All three receive ports stay closed, and plane packets that arrive meanwhile are discarded without being counted. At its end STATUS bit 8 (ready) is set.

The receive ports open at the first slot boundary at which ready is set and the slot timer is locked.
A packet whose first byte came before that is ignored up to the next FRAME.
The quiet period makes sure that no response to a request from before the reset can arrive after the ports open and be taken for the answer to a new request that reuses its TID.
Registers written over SPI in the quiet period take effect at once, apart from probes, whose sweeps wait for the ports (section Health and probes).
A plane failed by CONTROL bit 2 or 3 in the quiet period is failed at once, since that needs no sweep.
A core reset in the middle of a sweep clears the sweep with the rest of the health monitor's state, and no sweep starts again until the ports have opened after the new quiet period.
The part is ready 16,642 cycles (124.8 us) after ``rst_n`` rises, given a ``sync`` by then.

SPI domain
~~~~~~~~~~

The SPI shift logic has no clock while the bus is idle.
It is cleared asynchronously while ``spi_cs_n`` is high, so raising ``spi_cs_n`` ends a frame at any bit without effect on the core, apart from a read that had already crossed.
The SPI side's held request state (request toggle, held address and data) is reset only by ``rst_n``, and never by ``spi_cs_n``.
A core reset does not clear the SPI shift logic.

The request crosses to the core with a toggle, and the core keeps the toggle's previous value and an acknowledge toggle.
While the core is in reset, its previous-value flop and acknowledge toggle load from the synchronized request instead of clearing.
The release of a core reset therefore never shows an edge, and a command held across the reset is neither repeated nor applied.
A read during a core reset or its sweep returns 0xDEAD, and a write is discarded.
The decision is taken when the request reaches the core side.

Scan clock domain
~~~~~~~~~~~~~~~~~

The scan clock runs only in test mode, where the synchronizers are bypassed and ``rst_n`` drives all resets directly, as described under Test mode and scan.


Test mode and scan
------------------

``test_mode`` high puts the chip in test mode.
All group clocks then take ``scan_clk``, the SPI shift logic is clocked from ``scan_clk`` through ``u_spi_clock_mux``, the SRAMs are disabled, and the reset synchronizer and the SPI reset logic pass ``rst_n`` straight through.
``scan_en`` high selects shift, and ``scan_en`` low selects capture.

All flops become scan flops after floorplanning, and the chains are stitched by location after a first global placement.
There are 16 chains, four per shift-clock group, and the lengths of all 16 are within 5% of each other.
Chain c belongs to group c/4, and each chain stays inside one group, so no shift path crosses groups.
Clock gates are ``sg13g2_slgcp_1`` with the scan enable on ``scan_en``, so they are open in shift.

.. list-table:: Scan pin map
   :header-rows: 1
   :widths: 14 20 33 33

   * - Chains
     - Group
     - Scan-in pins
     - Scan-out pins
   * - 0 to 3
     - 0, south-west
     - ``h_rxd[0]`` to ``h_rxd[3]``
     - ``h_txd[0]`` to ``h_txd[3]``
   * - 4 to 7
     - 1, north-west
     - ``h_rxd[4]`` to ``h_rxd[7]``
     - ``h_txd[4]`` to ``h_txd[7]``
   * - 8 to 11
     - 2, north-east
     - ``a_rxd[4]`` to ``a_rxd[7]``
     - ``a_txd[4]`` to ``a_txd[7]``
   * - 12 to 15
     - 3, south-east
     - ``b_rxd[4]`` to ``b_rxd[7]``
     - ``b_txd[4]`` to ``b_txd[7]``

Chain c reads its scan-in straight from the core-side net of its receive pad.
Its scan-out passes the kit buffer ``u_scan_out<c>`` in ``rpm_core`` to the test-mode side of the transmit pin multiplexer in ``port_tx`` (pin = ``test_mode`` ? scan-out : functional register).
The RTL ties the buffer's input to 0, and the flow connects it to the last flop of the chain.
The chain order is a hand-off view.

In shift the functional D pins of scan flops and the clock-gate enables are still timed, and they do cross groups.
The shift constraints carry a false path to each of them, because with ``scan_en`` high the D pin is not selected and the gates are open.
The SRAM inputs need no false path.
The macros check address, data and mask only while ``A_MEN`` is high, and the wrapper holds ``A_MEN`` low while ``test_mode`` is high, so the case analysis on ``test_mode`` already removes those checks.
The testbench assertion ``memories_off_in_test_mode`` in ``rpm_core`` checks that no memory is enabled in test mode.
In ``func`` the reverse holds, and the scan data pins of the scan flops carry a false path, because ``scan_en`` is held low and no scan flop captures its scan data.
The proof behind each exception is given in the document Timing constraints.

The change of ``scan_en`` is timed in both test modes at every pin that it reaches: the ``SCE`` pins of the scan flops and the clock gates, and the enables of the six latches in the clock switches.
The tester moves it 16 to 18 ns after a ``scan_clk`` edge.
Its fall after the last shift edge must hold past the delayed edge of every group and be set up before the undelayed capture edge, and its rise after the capture edge must hold past that edge and be set up before the next delayed shift edge.
``capture.sdc`` times it as an input with that delay against the undelayed group clocks.
In ``shift`` the groups clock apart, so the same two checks are written as a bound from the pin that the timer adds to each endpoint's own clock latency (the document Timing constraints, section Scan enable).
The only case analysis left on the scan path is the one on each switch's unused branch, which states which copy the switch passes in each mode.
The paths from a delayed group's last shift edge into the first capture edge, on which neither mode times both ends, are timed by the scan-enable check with a second clock on the delayed branches, and the same check gives the low phase of each group clock between the last shift pulse and the capture pulse.
Placement's repairs buffer ``scan_en`` and the core reset for fanout alone, since both are constant in the functional timing, and left chains up to 22 cells deep (design review row N2). After placement the flow builds both trees again from their sinks, in groups of at most eight pins by place with one buffer at the centre of each, four levels for the 9,371 pins of ``scan_en`` and the 7,102 of the reset (run-33), and the routed passes of the test modes repair ``scan_en`` to their setup margins.
The ``scan_en`` pad drives the top of its tree through one ``sg13g2_buf_16`` just inside the core, straight in from the pad, which the first routed pass puts in, because the pad's own output over the wires to the top buffers read a slew of 1.23 ns at the slow corner against the limit of 1.2 ns.

Leaving test mode
~~~~~~~~~~~~~~~~~

Test mode is left through a core reset, because after shift or capture every flop holds scan data.
``test_mode`` changes only while ``clk`` and ``scan_clk`` are both low, so that no group clock gets a short pulse at the clock multiplexer.
``rst_n`` must then be low for at least one core cycle with ``test_mode`` low.
It may already be low when ``test_mode`` falls, or it may be pulsed low afterwards.

From the rise of ``test_mode`` until ``rst_n`` rises again, the pins carry no meaning.
In the core cycles between the fall of ``test_mode`` and the fall of ``rst_n``, the functional registers start from scan data, and the transmit pins can change at any edge.
After ``rst_n`` rises, the release goes through the steps of a core reset, so the sweep clears the route tables with the other memories, and the part is ready 16,642 cycles later.
The registers and route tables must then be written again.


Clocking
--------

The ``clk`` pad sits beside the south-west corner, where the previous board put it, while the SRAMs and most flops lie north and east of it.
A trunk carries ``clk`` to the centre of the core, where four group clock selectors start four group trees, one per core quadrant (group 0 south-west, 1 north-west, 2 north-east, 3 south-east).
``scan_clk`` has a separate trunk from the next pad to the same point.

.. list-table:: Clock structure in ``u_clock_groups``
   :header-rows: 1
   :widths: 25 75

   * - Instance
     - Function
   * - ``u_delay1`` to ``u_delay3``
     - ``clock_delay``, one stagger step of six ``sg13g2_dlygate4sd3_1`` each, chained so that the copy for group k is k steps behind ``scan_clk``
   * - ``u_switch1`` to ``u_switch3``
     - ``clock_switch``, glitch-free choice between the delayed copy (shift) and undelayed ``scan_clk`` (capture)
   * - ``u_mux0`` to ``u_mux3``
     - ``clock_mux``, one ``sg13g2_mux2_1``, ``clk`` when ``test_mode`` is low, the test clock when it is high

In ``func`` each group takes ``clk`` through its static multiplexer on ``test_mode``, which is the only selector level in the functional path.
In ``shift`` group k takes ``scan_clk`` delayed by k stagger steps, and group 0 takes it undelayed.
In ``capture`` all groups take ``scan_clk`` undelayed.

The choice between the delayed and undelayed scan clock follows ``scan_en``, which changes while the delayed copies can still be high.
Each ``clock_switch`` gates each copy with a latch-based clock gate (``sg13g2_lgcp_1``), the delayed copy enabled by ``scan_en`` and the undelayed one by its inverse, and merges them with an ``sg13g2_or2_1``.
A change of ``scan_en`` then takes effect on each copy only while that copy is low, and no edge is added or lost.

The RTL clocks all core flops and SRAMs from ``group_clk[0]``.
After placement the flow hangs each sink on the group clock of its quadrant, and ``group_clk[1]`` to ``group_clk[3]`` drive nothing until then.
The SPI domain takes ``spi_sclk`` through ``u_spi_clock_mux``.

Crossings between the SPI and core domains use the toggle handshakes of the SPI protocol, with their data held.
Each crossing is bounded by one core period (7.5 ns) in the functional constraints, with its hold check cut.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion delay must be at most 3.5 ns, and skew at most 0.6 ns.
Insertion counts from the pad pin of the ``clk`` pad cell ``u_pad_clk``, where the board's clock edge is defined and where the port budgets are timed.
The pad cell and the whole tree lie behind that pin, and the delay of the board's driver into the pad does not count.
Skew counts the clock pins of registers and SRAMs, and not those of the clock gates.
The budget at the slow corner is built up as follows.

==========================================================  ========
Stage                                                       ns
==========================================================  ========
``clk`` pad, ``sg13g2_IOPadIn``                             0.3
trunk to the core centre, about 1.75 mm                     1.0
group multiplexer                                           0.2
group tree, four levels                                     1.0
clock gate                                                  0.3
leaf wires                                                  0.1
total                                                       2.9
==========================================================  ========

The pad's core-side pin lies at about (365 um, 320 um) from the die origin and the core centre at (1,220 um, 1,220 um), so the trunk is about 855 + 900 = 1,755 um long in Manhattan distance.
It is buffered on Metal4 and Metal5 at double width and spacing.
A budget of 1.0 ns allows 0.57 ns per mm for that wire.
The total leaves 0.6 ns of the 3.5 ns limit for the first tree to use, and the clock tree run gives the real figure.
On sign-off's parasitics of the final layout the latest clock pin is 2.233 ns behind the pad pin at the slow corner and 1.000 ns at the fast one, with 0.333 ns and 0.180 ns of skew (run-35; release 1.5 read 2.411 ns, 1.071 ns, 0.299 ns and 0.172 ns in run-26); the gated branches and the leaf buffers of section Gates and registers in the layout took the insertion up from release 1.2's 2.085 ns.

Staggered shift
~~~~~~~~~~~~~~~

In shift, each group's latest clock arrival must precede the next group's earliest by at least 1 ns at both corners, with 5% derates and with the common path's pessimism removed.
A step of six ``sg13g2_dlygate4sd3_1`` is about 3.6 ns at the slow corner and 1.56 ns at the fast corner, from the kit's tables at a load of one delay cell.
At the fast corner the early derate takes the step to 1.48 ns, which leaves about 0.48 ns after the 1 ns separation.
The derates on the two group trees, about 0.8 ns each at the fast corner, take about 0.08 ns of that, so about 0.4 ns is left for the difference between the latest pin of one group tree and the earliest pin of the next.
The tree's skew scales from the slow to the fast corner by about 1.74 (0.299 against 0.172 ns in run-26), so a skew of 0.6 ns at the slow corner would leave about 0.02 ns of the 1 ns separation, and the skew aim of 0.30 ns about 0.2 ns. The gates' clock pins do not count, because ``SCE`` holds every gate open in ``shift`` and its latch never changes there.
The stagger script confirms the separation at both corners after the first clock tree.
A four-cell step (about 1.06 ns at the fast corner) would leave no room for tree spread or derate.

Group 3 clocks about 14 ns after the ``scan_clk`` pad at the slow corner.
That is 1.3 ns of pad and trunk, 10.8 ns for three steps, and about 2 ns of switch, multiplexer, tree, gate and leaf wires.
The tester therefore drives inputs 16 to 18 ns after each ``scan_clk`` rising edge and strobes outputs 2 ns before the next one.


Clock gates
~~~~~~~~~~~

Release 1.5 gates the register banks that hold their value in most cycles.
In release 1.4 the registers took 40.0 mW of the workload's 67.9 mW and the clock tree 18.4 mW, while the other logic took 2.8 mW (power-01).
Of the registers' share, 30.3 mW was in the 5,570 registers whose enable synthesis built as a hold multiplexer, and the multiplexers themselves took 0.04 mW.
A register that is clocked in every cycle costs about 5.4 uW at its own pins whether it loads or not, and one behind a gate about 0.08 uW, so the gain lies at the registers' clock pins and in the leaves of the tree, not in the multiplexers.
A gate with its buffer costs about as much as one leaf buffer, so a slice of eight bits that loads in few cycles saves about 50 uW.

Each gate is a latch-based ``sg13g2_slgcp_1`` inside the wrapper ``clock_gate``, with ``SCE`` on ``scan_en``, so every gate is open in shift.
In ``capture`` the gates follow their enables, so a capture pulse loads a gated register only where its enable is high, and a register behind a closed gate keeps its scan data.
The RTL instantiates the gates, and synthesis infers none.
Synthesis's own clock-gate inference, tried on release 1.4's RTL, gated only the read-data registers of the SRAM wrappers (366 bits under 80 gates), because the other banks are written one bit at a time (the flag vectors) or through next-state logic, and it ties the scan enable of an inferred gate low, which would need an edit of the netlist to reach ``scan_en``.
An instantiated gate also names its bank in the source, so the placement, the chains and this document can follow it.

A gate's enable must cover its registers' next state.
Wherever the enable is low, the code behind the gate must give every register its own value for every input and every state, so each register holds in every cycle exactly the value that it holds in release 1.4.
The assignments behind a gate are the ones of release 1.4, moved under the gated clock without change, and the enable is either the condition of the assignment itself or a coarser term of it (the group of TIDs that an update names).
Each gate drives one slice of one bank, at most eight register bits, so that a gate stands for one leaf cluster of the tree under the kit's fanout limit of eight.
A bank narrower than eight bits stays free.
The gate has the drive of a size-1 cell, and eight clock pins with their leaf wire take about 40 fF, on which its edge would pass the 150 ps slew limit at the typical corner.
A gate of at most eight pins therefore drives one buffer of its own, sized by the spread of its registers, and the gate's own output drives only that buffer (section Branches behind the gates).
The buffer switches only in cycles in which its gate is open.
Registers keep their asynchronous resets behind a gate, so a core reset needs no clock edge.
Every gate of a bank with an asynchronous reset is also open while the core reset is asserted.
A reset that is held low from power-up gives a simulator no falling edge, so registers behind a closed gate would keep their start values, and the testbench failed in eleven of its twelve runs that way.
The term costs no cell, and in silicon the reset acts without it.

.. list-table:: Gated banks of release 1.5, with the share of workload cycles in which any bit of the bank changes and the mean share over its 8-bit slices (power-01)
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - Bank
     - Bits
     - Gates
     - Changes (%)
     - Enable of slice g
   * - ``u_request_tracker`` ``free_map``, ``queued_a``, ``queued_b``
     - 768
     - 96
     - 0.5 to 1.6, slices under 0.05
     - flag port on a TID of group g (TIDs 8g to 8g+7), with a set or clear of that vector
   * - ``u_request_tracker`` ``in_queue_a``, ``in_queue_b``
     - 512
     - 64
     - 0 and 0.5, slices under 0.02
     - queue port on a TID of group g, with a set or clear of that plane's flag
   * - ``u_request_tracker`` ``ready_map``
     - 256
     - 32
     - 1.1, slices 0.03
     - ready-map port on a TID of group g, with a set or clear
   * - ``u_replay_engine`` ``failed_paths``
     - 512
     - 64
     - 0
     - path update of that plane for a destination of group g (destinations 8g to 8g+7)
   * - ``u_replay_engine`` ``building``, every field but valid and dead
     - 464
     - 64
     - 1.3, slices 0.4
     - a candidate enters the building set
   * - ``u_csr`` ``counter``
     - 240
     - 30
     - 0.2, slices 0.006
     - the counter's own load: a clear, or an event to count
   * - ``u_host_merge`` ``refusal``, ``arrival``
     - 320
     - 40
     - 0 and 0.1
     - a write or a move of the entry
   * - read data of the eleven SRAM wrappers
     - 368
     - 46
     - 0 to 12, slices 0 to 8
     - a read was issued in the cycle before
   * - ingress bytes and slot-reader words (release 1.0)
     - 1,328
     - 94
     - 0 to 4.8
     - unchanged (70 gates of a byte, 24 gates of a 32-bit word)

A change rate is a lower bound on an enable's duty, because a load of an equal value changes nothing.
Gates that are open in a cycle in which nothing changes cost that cycle's clock power, so the tracker SRAM's read data, whose read is issued in 55% of cycles, saves about half of its share.

The 436 new gates take 30.8 um2 each, about 13,400 um2.
In release 1.5 the tree builder put a size-16 root buffer, and in most gates one or two more levels, behind each of the 530 gates, 44,150 um2 with the leaf buffers of the functional ECO pass (clock-05).
Only the read-data registers of the SRAM wrappers and the counters lose a hold multiplexer, because the other banks keep their per-bit conditions behind a coarser enable, so the gates are mostly added area.
The planned banks hold 3,440 registers, and at the workload's write rates they were expected to save 14 to 18 mW, so that the workload would take about 50 to 54 mW against the goal of at most 61.0 mW. Release 1.5 takes 48.7 mW (power-02).
The largest bank that stays free is the replay engine's pair of ready sets (928 bits, 4.7 mW, changing in 4.9% of cycles).
Its places move down one place whenever a place below is empty, so its next state differs from its value in nearly every cycle in which a set is not full, and only a compare of every place with the one above would give an enable that covers it.
The valid and dead bits of the building set are cleared in every idle cycle and stay free too.

The following stay free by rule:

- the synchronizers and the reset synchronizer, which must take every edge to settle;
- the SPI domain, on its own 10 MHz clock, which may stop;
- the port registers (receive samplers, transmit output registers and the ``sync`` register), whose clocks must stay near the mean arrival for the port budgets, which a gate's delay would move;
- registers that load in most cycles (pipeline stages, counters that count every cycle, the slot timer).

Branches behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.5 the tree builder took each gate's output as a clock root of its own and put an ``sg13g2_buf_16`` behind every one of the 530 gates, with one or two more levels behind most of them, although 506 gates drive at most eight clock pins.
It then balanced the free branches against these by adding levels to them, so gated and free register pins alike lay 7 to 10 cells below the group selector, the group trees took 13.0 mW of the clock network's 17.9 mW, and the 541 leaf buffers that the functional ECO pass added for skew took another 3.4 mW and 12,800 um2 (clock-05).
Four ways to drive a gate's slice were weighed, three of them in trial builds of the whole flow on release 1.5's netlist (clock-06).

.. list-table:: Options for a gated branch; area of every clock tree cell with the leaf buffers, clock network power in the workload, skew at the slow corner before any leaf buffer
   :header-rows: 1
   :widths: 34 14 12 16 24

   * - Option
     - Clock cells (um2)
     - Clock (mW)
     - Cells behind a gate
     - Skew (ns)
   * - release 1.5: the builder's root buffer and levels behind each gate (run-26)
     - 69,400
     - 17.9
     - 1 to 5
     - 0.355, 0.299 with 541 leaf buffers
   * - the builder's own choice of root cell behind each gate (trial 1)
     - 42,200
     - 14.5
     - 1 to 3
     - 0.361
   * - one buffer sized by the spread of the gate's registers, placed at their centre and kept out of the builder's buffering (trial 3)
     - 30,700
     - 15.0
     - 1
     - 0.454
   * - no buffer, slices of four bits (estimate)
     - about 23,000, and 13,400 more in gates
     - about 15.5
     - 0
     - not built
   * - fewer gates of 32 bits, each with a sub-tree of four leaf buffers (estimate)
     - about 36,000, and 10,000 less in gates
     - about 16
     - 2
     - not built

Four-bit slices need no buffer, because four clock pins and about 60 um of wire keep a size-1 gate's edge near 0.10 ns at the typical corner, but they double the gates and change eight banks of the RTL with new proofs.
Gates of 32 bits stand one level up in the tree like any tree buffer, but an enable that covers 32 TIDs or destinations is high about four times as often, which gives back much of the registers' saving, and it changes the RTL as well.
The one buffer per gate is chosen: it leaves the RTL, the slices and their proofs as they are, takes the cells behind the gates from 1,474 to 506 and the clock network's cells to less than half of release 1.5's, and a gate with its buffer is no deeper than a free leaf with the level above it.

Each gate of at most eight pins drives one buffer of its own, ``sg13g2_buf_2`` where its registers span less than 150 um, ``sg13g2_buf_4`` below 300 um and ``sg13g2_buf_8`` beyond, at the median of their places.
The gate is moved to the same place, beside its buffer, because placement puts it by the logic of its enable, a median of 65 um and up to 400 um from its registers, and the gate's weak output then drives that wire inside the clock path. On release 1.8's netlist the move took the skew at the slow corner from 0.553 ns to 0.276 ns and the latest pin from 2.492 ns to 2.243 ns (clock-08).
The 24 gates of 32-bit words keep a tree from the builder.
The builder is told that each such gate is a leaf of the tree and that the buffer's net is not its to build, so it stops at the gate's ``CLK`` pin and takes the gate, the buffer and the leaf wire behind it as that pin's insertion delay, which it balances against the free register and SRAM pins.
Its estimate of that delay comes from the placement, and on the routed wires a gated leaf lands up to about 0.15 ns early or late (trial 3), while the free leaves keep the builder's spread.
The functional ECO pass therefore still times the routed wires and corrects the leaves against the latest free leaf.
A gate whose registers come later than that has its ``CLK`` pin moved one level up the tree, to the input net of the buffer that drove it, which takes the delay of that buffer off the branch. The net must be driven by a clock buffer, never by a group multiplexer, whose output carries a whole group's tree.
A gate then takes up to two ``sg13g2_buf_1`` in all rounds between itself and its buffer, about 0.10 ns each at the slow corner, as many as bring its registers nearest the middle of the aim without passing the latest free leaf, and these switch only while the gate is open.
A free leaf earlier than the aim gets one ``sg13g2_buf_8`` after its driver, as in release 1.5, where the buffer leaves it before the latest free leaf.
Three rounds do this, each on the wires of the one before, which it could only estimate, and each is followed by the functional hold repair, since a leaf that moves changes the hold of its registers.
The aim is 0.20 ns of spread in the late arrivals. The unshared part of the tree between two pins of different groups is 1.5 to 1.7 ns at the slow corner and its 5% derates add about 0.16 ns, so the skew is near 0.40 ns, within the limit of 0.6 ns. An aim of 0.13 ns, which would leave it near 0.30 ns, put a size-8 buffer on 124 free leaves behind the end of a deep branch of the builder and took the workload past its power goal (clock-07).
A gate's buffer whose routed leaf wire is longer than 500 um becomes ``sg13g2_buf_8``, because a size-4 buffer over 726 um of wire gave a clock slew of 151 ps at sign-off's typical corner, against the limit of 150 ps.
In the capture pass, buffers after the SPI clock multiplexer bring the earliest SPI register within 0.5 ns of the mean arrival of the mode's registers, since the SPI registers, on their own shallow tree, came 0.77 ns ahead of it against sign-off's limit of 0.75 ns for registers on port paths.

The flops of one gate share its leaf, so the chain stitching gives them the gate's centre as their place and they follow each other in their chain.
Their shift paths then see no skew between leaves, and the hold buffers on chain paths, 1,370 of release 1.5's 2,261 (clock-05), fall with them (1,903 to 1,144 hold buffers in trials 2 and 3).
The test modes keep a hold margin of 0.12 ns, because 0.11 ns read their hold below release 1.4's +0.132 ns (clock-04). The functional passes take 0.10 ns: after the leaf corrections a margin of 0.12 ns left func hold at +0.159 ns with 1,278 hold buffers (clock-06, trial 15), and 0.10 ns left +0.144 ns over all modes with 943 (trial 19).
The expected result is about 1,048,000 um2 of cells and 14.9 mW of clock network in a workload of about 45.6 mW (trial 3), against 1,094,268 um2, 17.9 mW and 48.7 mW in release 1.5.
Run-33 measured 1,077,993 um2 of cells on release 1.9's netlist, 11.89 mW of clock network in a workload of 45.65 mW over the saturated window at the slow corner, 754 hold buffers and a skew of 0.300 ns at the slow corner.

Gates and registers in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate is placed beside its registers, and the chain stitching moves a gate and all its registers into one shift-clock group as one unit, so a gate drives registers of its own group only.
The same step hangs the gate's ``CLK`` pin on that group's clock, so the gate and its registers never take clocks of two groups.
A bank whose slices lie on both sides of a quadrant boundary is split by slice, so each slice goes whole to one group and the chains stay balanced.
The group trees are built from the clock sources, so each gate's ``CLK`` pin is a sink of its group tree and the tree builder balances the gated branches, gate and buffer included, against the free ones (section Branches behind the gates).
Each cluster of at most eight clock pins at the bottom of a group tree is driven by an ``sg13g2_buf_4``. Where the builder chose the size itself, it took size 8 for 298 of 809 cluster buffers on release 1.9's netlist and for 473 of 832 on the mended one, and the clock network's power went from 11.91 to 13.41 mW in the workload (clock-09).
An SRAM clock pin has no gate, and its branch came out short in release 1.3 (skew 0.444 ns against 0.283 ns, timing-01).
The aim is a skew of at most 0.30 ns at the slow corner, with insertion within 3.5 ns.

Skew and stagger count the clock pins of registers and SRAMs.
A gate's ``CLK`` pin comes about 0.4 ns before its registers' pins by design, and it is judged by its gating checks, not by skew.
The clock tree check and the stagger check name the earliest and latest pins that they count, so a gate pin among them would show.

The gate's latch closes at the rising edge of its ``CLK`` pin, which comes the gate's delay and its buffer's (about 0.4 to 0.5 ns at the slow corner) before its registers' clock, and the latch's setup is 0.25 to 0.37 ns, so an enable has about 6.5 ns of the 7.5 ns period for its register's clock-to-output and its logic, and about 6.1 ns behind a gate that the ECO pass moved one level up and padded.
Sign-off times the enable through the cell's own setup and hold arcs as gating slack, in every mode.
The deepest enables are those of the tracker's flag port, whose TID and strobes pass the copy count and the decision's state compare and a phase multiplexer before the group compare. On run-26's sign-off parasitics the worst enable is one of them, at +0.763 ns of setup from ``core_phase[1]`` at the slow corner, and the least enable hold is +0.271 ns at the fast corner.
In ``shift`` the enables cross groups but are false paths, because ``SCE`` holds every gate open; in ``capture`` they are timed at ``scan_clk``.
A gate's hold check at the fast corner is against its own earlier clock, which eases hold from free registers into it, while a path from a gated register into a free one sees the gate's delay as launch delay and is repaired like any other.

In ``shift`` every gate is open, so every register is clocked in every shift cycle as in release 1.4, and the shift workload's IR drop adds only the gates' own current.


Floorplan
---------

The die is square, 2,440 um on a side, set by the 22 pads of the west, north and east sides.

================================================  =========
Along one side                                    um
================================================  =========
22 pads of 80 um                                  1,760
I/O fillers, 5 um each side of four supply pads   40
two corner cells of 180 um                        360
bond pad band, 70 um each side                    140
seal-ring spacing, 70 um each side                140
die side                                          2,440
================================================  =========

The south side holds 16 pads in the same length, and its spare length goes to fillers between them.
Without the 40 um of fillers the side would be 2,400 um, which leaves no room for the fillers that the supply pads need, and the kit allows no DRC waiver.

The pad cells are 180 um deep, so the inner edge of the pad ring is 140 + 180 = 320 um from the die edge, and 1,800 um of space is left inside it.
The core is sized for 52% utilization of standard cells and macros.
The eleven SRAMs take 567,000 um2 from the kit's abstracts.

=====================  ======  ====================  ===========
Macro                  Count   Size (um)             Area (um2)
=====================  ======  ====================  ===========
256x16                 2       236.80 x 118.78       56,250
256x32                 7       416.64 x 118.78       346,420
256x48                 1       596.48 x 118.78       70,850
256x64                 1       784.48 x 118.78       93,180
total                  11                            566,700
=====================  ======  ====================  ===========

The floorplan takes the cell area from the synthesized netlist and sizes the core for 52% at each synthesis.
A flop counts at the area of its scan twin, since the scan swap replaces every flop before placement and the twins are 3.84 um (``sg13g2_sdfrbpq_1``) or 4.32 um (``sg13g2_sdfrbp_1``) wider on the 3.78 um row.
With the cells of release 1.10's netlist at 962,873 um2, the core needs (962,873 + 566,704) / 0.52 = 2,941,494 um2, which is 1,715 um on a side, and it is 1,715.04 x 1,716.12 um, centred (run-35).
The band of about 45 um between the core and the pads carries the core ring (two wires of 12 um, 5 um apart, 10 um from the core) and the pad straps, so the ring keeps about 6 um from the pad row.
A pad strap of the north or south supply pads moves sideways from the pad's centre until it keeps clear of the other net's straps, and it searches half a pitch of the core's straps each way, which always reaches a gap between two of them (the south-east VSS strap stands 32 um from its pad's centre in release 1.3).

Macro placement
~~~~~~~~~~~~~~~

Macros sit on the core edges with their pins, which are all on one long edge, facing the logic.
In the kit's abstracts the pins are on the bottom edge.
Along the north edge macros are placed unmirrored (R0), along the south edge mirrored about the x axis (MX), and along the west and east edges rotated so that the pin edge faces the core centre.
Placement follows the data flow.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 28 20 52

   * - Macros
     - Place
     - Reason
   * - ``u_route_ram0``, ``u_route_ram1``
     - west edge, middle
     - beside the host ingress, read at byte 1 of each host packet
   * - ``u_tracker_ram``
     - west edge, south
     - between the host path and the replay banks
   * - ``u_replay_ram0``, ``u_replay_ram1``
     - south edge, mirrored
     - written from the host receive port, read by both plane transmit ports and the host transmitter
   * - ``u_replay_ram2``, ``u_replay_ram3``
     - above the south row, unmirrored
     - face the south row across a shared pin channel of at least 60 um
   * - ``u_a_egress_ram``, ``u_dup_ram``
     - north edge
     - beside the plane A ports, the window read at the end of each response
   * - ``u_b_egress_ram``, ``u_health_ram``
     - east edge, north-east and middle
     - beside the plane B ports, the health entry read with the route and by both queues

The north row is 416.64 + 60 + 784.48 = 1,261 um long, the west column 596.48 + 2 x 236.80 + 2 x 60 = 1,190 um, and the south rows 2 x 416.64 + 60 = 893 um, so every row fits the 1,629 um core with room at the corners.
The east column starts 160 um below the north edge, so that the logic of the north-east corner reaches the rest of the core.
Channels between macros are at least 60 um, since 40 um overflowed in global routing where the four replay banks meet (run-14), and carry soft placement blockages.
Macro placement is done by a script that finds the SRAMs by query.

Signals route on Metal1 to Metal5.
TopMetal1 and TopMetal2 carry the power grid only.


Power grid
----------

The grid is built in these layers.

* Metal1 rails along the standard-cell rows.
* Metal5 straps across each SRAM's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``).
* TopMetal1 vertical and TopMetal2 horizontal straps over the whole core.
* A TopMetal1 and TopMetal2 ring around the core.
* Straps of 28 um from each of the five ``VDD`` and five ``VSS`` pads to the ring, below the 30 um at which TopMetal needs slits.

The grid draws no TopVia2 where a pad or a bond pad has a supply pin on both TopMetal1 and TopMetal2 at the same place, that is on each supply bond pad and on the rail of each VDD pad: the kit's cells draw their own cuts there, on their own grid, and a second array over them would merge with theirs into cuts wider and closer than the TopVia2 rules allow.
A via that joins a strap or the ring to a pad pin drawn on one of the two layers only, as on the signal and I/O supply pads, stays.
Because the sign-off command takes the kit's pads, bond pads and SRAMs as black boxes, the project's cut-window DRC check (``make drc-cut``) runs the kit's main and extra rules on windows cut from the GDS around them.

Static IR drop must stay within 2% per rail at 1.25 times each mode's heaviest load.
Static drop is proportional to current, so this is 2% / 1.25 = 1.6% per rail at the load itself, and 1.6% is the figure checked.
The chip is flat, so the whole budget belongs to the one grid, and no share is set aside for another level.

The functional workload has all port directions saturated, probes running, and a full replay in progress.
The shift workload is random data shifting through all chains at 40 MHz.
Both are taken from the testbench's activity and checked separately.
The strap pitch and width are set by the power grid script and confirmed by the IR analysis of both workloads, which gives the drop figures.


Spare cells
-----------

Clusters of spare cells stand in free sites over the core, so that a later fix can be made by changing metal layers only.
The base flow places them once the clock tree and its hold repairs are in, before global routing (stage ``4_4_spares``), and every later stage leaves them where they are.
Release 1.4 placed them with its change on release 1.3's routed database.
Every cluster holds the same thirteen cells, and every spare input is tied to one of the cluster's two tie cells.
The tie level of each cell is the one at which it leaks least at the slow corner in the kit's state tables.
Outputs are left unconnected.

======================  =====  ==================================  ===========
Cell                    Count  Inputs                              Area (um2)
======================  =====  ==================================  ===========
``sg13g2_inv_2``        2      ``A`` low                           14.52
``sg13g2_buf_4``        1      ``A`` high                          14.52
``sg13g2_nand2_1``      2      low                                 14.52
``sg13g2_nor2_1``       2      high                                14.52
``sg13g2_a21oi_1``      1      low                                 9.07
``sg13g2_o21ai_1``      1      low                                 9.07
``sg13g2_mux2_1``       1      low                                 18.14
``sg13g2_dfrbpq_1``     1      ``D``, ``CLK`` and ``RESET_B`` low  48.99
``sg13g2_tielo``        1      drives the low inputs               7.26
``sg13g2_tiehi``        1      drives the high inputs              7.26
cluster                 13                                         157.85
======================  =====  ==================================  ===========

The flop is a plain reset flop, held in reset, with its clock tied low.
It is on no clock tree and no scan chain, and it must be connected to a group's leaf clock net before it is used.

Placement
~~~~~~~~~

The core is divided into tiles of 200 um, eight by eight, centred in the core with a margin of 14.6 um on each side.
Every tile gets one cluster, unless rows outside macros, their halos and placement blockages cover less than a quarter of it.
Such a tile lies almost wholly under SRAMs, and its free rows are the crossings of the macro channels, where the router is already crowded.

Tiles of 100 um on the same origin get one more cluster where the cells of a recently changed unit crowd.
A 100 um tile is dense when it holds at least 10 cells of ``u_health_monitor``, which release 1.4 changes, or at least 55 cells of ``u_replay_engine``, ``u_request_tracker``, ``u_a_egress`` and ``u_b_egress`` together, which release 1.3 changed.
The health monitor's 314 cells lie in eleven such tiles east of the core centre.
The other units spread over most of the core at 30 to 60 cells a tile, so the threshold picks only their densest tiles.

Each cell of a cluster is placed in the free site nearest the centre of its tile, and no existing cell moves.
All spare cells, tie cells and their nets are marked dont_touch, and the cells are locked in place for the repairs of the later stages.
Names follow the pattern ``spare_NNN_KIND_K`` for the spares, ``spare_NNN_tielo`` and ``spare_NNN_tiehi`` for the tie cells, and ``spare_NNN_low`` and ``spare_NNN_high`` for the two nets, with the clusters numbered over the grid tiles first, row by row from the south-west, then over the dense tiles.

The spare cells must be between 1% and 2% of the placed cells, which in release 1.5 are 62,549 (the spare and tie cells aside), so 625 to 1,251 cells, or 57 to 113 clusters of eleven.
The 200 um pitch gives 57 clusters on the grid, and the dense tiles add 32 in release 1.5 (24 on release 1.3's placement).
No point of a grid tile is more than 141 um from the tile's centre, about 30 fF of wire at the placement estimate of 0.212 fF/um.
The free area of the core, after the SRAMs (567,000 um2) and the cells (813,000 um2), is about 1,274,000 um2, and the spares take 1% of it.

Results
~~~~~~~

The regions below are squares of two by two grid tiles, north at the top.
Each entry gives the clusters placed and the clusters that the rules above ask for, from the spare check on run-26's final DEF.

================  ==========  ==========  ==========  ==========
Region            west        west-mid    east-mid    east
================  ==========  ==========  ==========  ==========
north             5 of 5      5 of 5      4 of 4      6 of 6
north-mid         8 of 8      6 of 6      7 of 7      10 of 10
south-mid         4 of 4      4 of 4      12 of 12    6 of 6
south             0 of 0      1 of 1      7 of 7      4 of 4
================  ==========  ==========  ==========  ==========

================================  ================  ================
Spare cells (89 clusters)         typical           slow
================================  ================  ================
spare cells                       979 (1.57%)
tie cells                         178
area                              14,049 um2
leakage at the tie levels         0.147 uW          0.501 uW
leakage, worst input state        0.226 uW          1.215 uW
================================  ================  ================

The area and leakage are taken from the kit's Liberty files at 1.20 V and 25 C and at 1.08 V and 125 C, as 89 times a cluster's.
The south-west region holds no cluster, because the replay banks, the tracker SRAM and their channels cover it.
The spare check (``make check-spares``) counts the clusters of every tile against these rules in the final DEF, and it checks that each spare input is on its own cluster's tie net at the level above, that each spare output is open, and that no spare pin shares a net with any other cell.


Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

A byte is launched at edge 0 and sampled by the part's receive register at edge 3, 22.5 ns later, while the sender's data are valid from 12 ns (host) or 15 ns (planes) until 2 ns after the next phase-0 edge, that is until 32 ns.
With a clock insertion L at the receive register and an input path of d (pad and wire), setup needs 15 + d + setup time + 0.23 ns < 22.5 + L, and hold needs 22.5 + L + hold time + 0.05 ns < 32 + d.
The pad ``sg13g2_IOPadIn`` takes 0.13 to 0.94 ns at the slow corner and 0.05 to 0.59 ns at the fast corner, depending on the board's edge.

==========================================  ==============  ==============
Receive, plane port (worst)                 slow            fast
==========================================  ==============  ==============
setup slack with L = 2.5 ns, d = 1.5 ns     about 8 ns
hold slack with L = 1.4 ns, d = 0.1 ns                      about 8 ns
==========================================  ==============  ==============

Phase 3 therefore sits well inside the window at both corners, for any insertion up to about 9 ns.

The functional constraints state the sampling edge with ``set_multicycle_path -setup 3`` on the receive pins, which moves the setup check to edge 3.
The hold check would then follow it to edge 2, at 15 ns, where data launched at edge 0 would fail it by design, so ``set_multicycle_path -hold 2`` moves it back two cycles onto the launch edge.
The check there is 2 + d > L + 0.05 ns + hold time, the 2 ns input hold measured from the launch edge.
The receive register samples at edges -1, 3, 7 and so on, so data launched at edge 0 need only leave the sample at edge -1 undisturbed. The exact check (``-hold 3``) would lie there, and ``-hold 2`` is one cycle stricter than needed.
This check can ask the flow for up to about 1 ns of delay on a receive pin at the slow corner, within the insertion budget of 2.9 ns, and the setup margin above leaves room for that.
Transmit pins take ``-setup 4`` and ``-hold 3``, which puts the hold check on the edge at which the board samples the previous byte.

A transmit register loads at edge 0, and the board samples at edge 4 with 12 ns of clock-to-out allowed into 10 pF (output delay 18 ns), and 2 ns of hold at the receiver.
The pad ``sg13g2_IOPadOut16mA`` takes about 4.2 ns into 10 pF at the slow corner and about 1.5 ns at the fast corner.

==========================================  ==============  ==============
Transmit                                    slow            fast
==========================================  ==============  ==============
clock-to-out, L + flop + wire + pad         about 8.1 ns
setup margin against 12 ns                  about 3.7 ns
hold, L + flop + pad against 2 ns                           about 0.8 ns
==========================================  ==============  ==============

The slow column takes L = 2.9 ns, 0.5 ns of flop and 0.4 ns of wire, and the fast column L = 1.2 ns and 0.15 ns of flop.
Transmit hold at the fast corner is the smallest port margin, and it grows with insertion delay, so the clock tree must not be made much faster than its budget at the transmit registers.
All these figures are budgets from the kit's tables, and sign-off timing at both corners gives the real margins.

SPI timing is 40 ns each way against the 100 ns SPI clock.
The master changes ``spi_mosi`` and ``spi_cs_n`` within 40 ns of a falling edge, which leaves 10 ns before the rising edge that samples them.
``spi_miso`` changes on the falling edge and must be valid 40 ns before the next rising edge, so the part has 10 ns from the falling edge, of which the output pad takes about 4.2 ns at the slow corner.

Tester timing
~~~~~~~~~~~~~

The scan clock is 25 ns, high for 10 ns.
The tester drives inputs, ``scan_en`` among them, 16 to 18 ns after a rising edge of ``scan_clk``, after the last group (about 14 ns at the slow corner) has clocked, and strobes outputs 2 ns before the next rising edge.
The stagger steps fall about 1.25 ns more slowly than they rise over three steps, so group 3's last shift pulse ends about 11 + 10 + 1.25 = 22.3 ns after the pad edge at the slow corner and the capture pulse reaches its switch after 25 ns.
At half duty the two would lie a few tenths of a nanosecond apart, and the switch's OR could join them.
A group 3 scan-out flop launches at about 14 ns, and with 0.5 ns of flop, 0.5 ns of wire and 4.2 ns of pad its pin is valid at about 19.2 ns, 3.8 ns before the strobe at 23 ns.
An input driven at 18 ns reaches a group 0 flop through about 1.5 ns of pad and wire, well before that group's next edge at about 28 ns.

Other margins
~~~~~~~~~~~~~

===============================================  ===================  =====================================
Figure                                           Target               Derivation
===============================================  ===================  =====================================
port rate                                        4 cycles per byte    one byte per slot in each direction
request latency, host to idle plane              28 cycles            12 to 20, by the memory-phase offset
duplicate decision                               1 cycle              select, compare, drop
SRAM read to register                            5.2 ns of 7.5 ns     slow corner, read data registered
time to ready after ``rst_n`` rises              16,642 cycles        2 + 256 + 16,384
hold buffers                                     under 8% of cells    shift false paths (no cross-group padding)
scan chains                                      16, within 5%        four per group
===============================================  ===================  =====================================

The cell limit of 80,000 was set at twice the plan of about 40,000 cells after the first synthesis, because synthesis settings alone move the count by half. It is unchanged now that the plan is about 50,000 cells (section Units and pipeline), which leaves about 37% of room.
The planned size is held by the project's own count at the first synthesis, with ``N_REPLAY_DESC`` set to come nearest to it.
The die outline is fixed at the RTL freeze as a goal of at most 5,953,600 um2, which is the 2,440 um square of section Floorplan, so a later change that needs a larger die is seen at sign-off.
