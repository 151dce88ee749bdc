Prospero-RPM design review
==========================

The architecture was reviewed against the requirements before design work began, by reviewers who had no part in it.
Each row gives a fault that was shown with a concrete case, its severity, the fix now in the Prospero-RPM specification or the reason for none, and the test or run that covers it.
Rows R1 to R12 come from the first review of the architecture, and rows S1 to S6 from a second reading of the fixed architecture, in which nothing was run.
Rows M1 to M9 and P1 to P4 are the counterexamples of the message model and the pipeline model (document Protocol models), and rows D1 to D8 come from the decisions taken after them and from the later model runs.
Rows G1 and on come from holding the RTL against the specification where mutants survived the testbench.
Rows F1 to F14 come from the review of the replay change (ready sets and the head rule on the surviving plane), made by a reviewer who had only the requirements and the specification, with its fixes folded into the specification before the RTL was changed.
Rows H1 to H7 come from the review of release 1.2's replay engine (each plane's set sent in place, sequence numbers compared as differences, one end-event compare per member), made by a reviewer who had the requirements, the specification and the new RTL, and who traced each case by hand without running anything. Rows H8 to H11 were found while the replay-bench cases of those rows were written.
Rows J1 to J6 come from the review of release 1.3's fixes of rows H5, H9, H10 and H11, made by a reviewer who had the requirements and the specification with the new design, and who traced each case by hand without running anything. Their fixes were folded into the specification before the RTL of release 1.3 was committed. Row J7 was found while the failover run was written.
Row K1 is the fault that release 1.4 mends, that probe sweeps started while the receive ports were still closed after a core reset, and rows K2 to K5 come from the review of its fix, made by a reviewer who had the requirements, the specification with the new rule and the RTL change, and who traced seven given cases through the RTL by hand and ran one unit bench of the health monitor.
Rows L1 to L5 come from the review of release 1.5's plan to gate the register banks' clocks, made by a reviewer who had the requirements, the specification with the plan and the constraints document, and who worked eight given cases through the plan by hand, with the kit's Liberty tables, without running anything. The plan was corrected before the RTL and the flow were changed.
Rows N1 to N6 come from the review of release 1.6's plan (one buffer behind each gate and the leaf corrections after routing, and the timing of ``scan_en`` in the test modes), made by a reviewer who had the requirements and the plan, and who worked eight given cases through it with the kit's Liberty tables, without running anything. Where a run answers a finding, the row names it.
Rows M10 and M11 are the counterexamples of the message model under the earlier ordering and replay rules (``FAULT`` 15 and 16). Rows T1 to T7 come from the review of release 1.7's rules (the packet after a posted one keeps its planes, the floor of a finished scan, the plane check and the restore sweep, probes dropped at a failure, copies that stay out, the one-entry holding register of the decision, and the cut-through kill named by TID), made by a reviewer who had the requirements and the specification and interface with the new rules, and who worked eight given cases through them by hand, reading the RTL only to confirm a reading, without running anything. Their fixes were made before the layout of release 1.7, and each has its replay case.

Testbench runs are named as in the testbench, with the scenario in parentheses, and a model fault by the value of the model's ``FAULT`` constant.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The duplicate window was read at byte 3 and decided at the end of the packet. A and B copies of TID 5, three slots apart, both read bit 5 live and both reached the host. The write-back of a whole window also undid a bit that an allocation had changed meanwhile, so a later first copy was dropped.
     - serious
     - Window and tracker entry are read at decision time. Window writes are single-bit writes through the bit mask. Each write is forwarded into the registered copies of the same address still in the pipeline.
     - pipeline model, duplicates run (r1offset, r1alloc)
   * - R2
     - With the window indexed by ``TID[5:0]``, TIDs 5 and 69 live to one destination shared a bit and the first copy for 69 was dropped. A TID freed by its A copy was given again to the same destination, and the late B copy was taken as the new request's response.
     - serious
     - Allocation takes only a TID whose window bit is idle, so at most 64 are live per destination. An answered entry drains until all copies are back or the drain timeout passes.
     - message model, duplicates run (r2reuse, r2limit)
   * - R3
     - After plane A failed, a new write W2 to address X was cut through on idle plane B while the replay of the older W1 to X still waited for a tracker scan. The destination kept the old data. The same happened between descriptor sets.
     - serious
     - Replay-pending flag per failed plane. No cut-through and a held queue head for destinations in a pending scope. The next scan overlaps the sending of the current set.
     - message model, ordering run (r3fail)
   * - R4
     - W1 to D waited behind 800 bytes on plane A when a swap moved D to plane B, and W2 to the same address left at once on idle B.
     - serious
     - Ordering rule per destination, checked at the queue head and before cut-through (final form in S3).
     - message model, ordering run (r4swap)
   * - R5
     - A replay of 128 packets of 16 bytes held plane B for 2,048 slots while the host kept sending. The 1 KB byte queue filled after 1,024 slots and 64 requests were refused.
     - serious
     - Egress buffers hold one descriptor per word and the bytes stay in the replay store, so the backlog is bounded by the 256 TIDs and not by bytes.
     - ordering run (r5replay), workload run
   * - R6
     - One 8-byte probe per eight busy packets made 136 bytes leave for every 128 that arrived. The queue filled after 0.5 ms and one request in 17 was refused.
     - serious
     - Probes only when the plane's queue is empty. Any good response refreshes its path. A miss is an unanswered probe (extended in S6).
     - workload run (no refusals, probes counted), health run (idle, busy)
   * - R7
     - After an SPI write left the request toggle at 1, a core reset cleared the core's previous-value flop, and the held write was executed again two cycles after release.
     - serious
     - While the core is in reset, its previous-value flop and acknowledge toggle load from the synchronized request.
     - resets run (core, spi)
   * - R8
     - Shift and capture differ only by ``scan_en``. A plain multiplexer switched groups 2 and 3 onto delayed copies that were still high, adding an edge, so eight chains shifted early.
     - serious
     - Glitch-free ``clock_switch`` of two latch-based clock gates and an OR. Tester timing after the last group's edge.
     - scan shift simulation across shift, capture and shift, shift-mode and capture-mode timing in sign-off
   * - R9
     - A stagger step of four delay cells loaded by their neighbours gave 1.06 ns at the fast corner, which left no room for tree spread or derate against the 1 ns separation.
     - serious
     - Six cells per step (about 1.56 ns fast, 3.6 ns slow). Separation measured with derates and common-path pessimism removed. Tester input timing 16 to 18 ns.
     - stagger script at slow and fast
   * - R10
     - The functional D checks of scan flops have no condition in shift, so a group 0 to group 3 path needed about 7 ns of hold padding at the slow corner, and hold buffers would have passed 8% of cell area.
     - serious
     - Shift-mode false paths to the functional D pins of scan flops, the clock-gate enables and the SRAM inputs, each with its reason and a testbench assertion.
     - shift-mode timing in sign-off, hold-buffer share script, resets run (capture, shift) with the assertions
   * - R11
     - 2 x 140 + 2 x 180 + 22 x 80 = 2,400 um left no room for the I/O fillers that the supply pads need, and the kit allows no DRC waiver. A core of 1,450 um also gave 53% utilization.
     - serious
     - Die 2,440 um. Core about 1,470 um, set from the first synthesis.
     - DRC in sign-off, utilization check
   * - R12
     - The locked cell limit of 64,000 is twice the planned 32,000.
     - minor
     - Not changed at review. The limit is a ceiling, because synthesis settings alone move the count by half. The first synthesis gave 40,323 cells with ``N_REPLAY_DESC`` at 16, its least setting, so the plan was corrected to about 40,000 cells and the limit to 80,000.
     - cell count at first synthesis (size-01), size check in sign-off
   * - S1
     - A write waiting in plane A's queue was replayed on B after its path failed and then answered. Nothing removed its descriptor from A's queue, so it later went out on A and overwrote a newer write to the same address, or sent another packet's bytes once its TID had been reused.
     - serious
     - Queued flag per TID and plane. The replay engine clears the failed plane's flag when it takes the entry, the queue discards a head whose flag is clear, and no TID is freed or allocated while either flag is set.
     - message model, ordering run (stale)
   * - S2
     - A core reset freed all TIDs. A response to a read sent before the reset arrived after the sweep and was taken as the answer to a new read to the same destination that had been given the same TID.
     - serious
     - After the sweep all receive ports stay closed for a quiet period equal to the drain timeout's reset value (16,384 cycles), and plane packets are discarded meanwhile.
     - message model, resets run (core)
   * - S3
     - Per-plane counts could not tell earlier requests from later ones. Counted when sent, a request moved by a swap overtook an older one still queued. Counted when queued, the heads of both queues waited for each other until the request timeout.
     - serious
     - Counts from allocation, kept per plane set, with a current set and at most one pending set per destination. A pending packet leaves when the current count is zero, and new packets join the pending set, which also keeps order when the route changes twice within one round trip.
     - message model, ordering run (r4swap, heldswap)
   * - S4
     - Reads sent alternately to A and B at full host rate returned responses at twice the rate that the host port can take. The two staged packets per plane overflowed and good responses were lost.
     - serious
     - An accepted response is written into its TID's replay slot and marked in a ready map, so the backlog is bounded by the tracker. Unsent copies are cancelled, and a copy being sent ends with an inverted CRC so that the slot can be reused at once.
     - health run (fullrate), workload run
   * - S5
     - A host response to a remote read left with byte 3 replaced by the allocated TID, so the remote requester could not match it, or matched it to another request.
     - serious
     - Host responses keep byte 3 as received, from the replay slot and in cut-through. The allocated TID only names the entry and slot.
     - message model, health run (remote)
   * - S6
     - On a saturated plane the queue never emptied, so no probe was sent, and a dead path there was never failed over while every request to it timed out.
     - serious
     - A request timeout counts as a miss on the path that carried it. A probe due for PROBE_OVERDUE ticks goes ahead of the queue head at the next packet boundary.
     - health run (starve)
   * - M1
     - Writes W1 and W2 sent back to back got TIDs 0 and 2, which share window bit 0, so the response of either could be taken for the other.
     - serious
     - Allocation takes only a TID whose window bit is idle (R2).
     - message model fault 1, duplicates run (r2reuse)
   * - M2
     - Counted only once sent, W1 waited in plane A's queue while a swap moved the destination to B, and W2 left on idle B and arrived first.
     - serious
     - Counts from allocation (S3).
     - message model fault 2, ordering run (r4swap, heldswap)
   * - M3
     - W1 waited on A when path D/A failed. It was replayed and answered on B, W2 followed on B, and W1's old descriptor then left on A and undid W2.
     - serious
     - Taking an entry for replay clears its queued flag on the failed plane, and a failed path sends nothing (S1).
     - message model fault 3, ordering run (stale)
   * - M4
     - A core reset came before W1's response. W2 was given the same TID, and W1's late response was accepted for it.
     - serious
     - Quiet period after the sweep (S2).
     - message model fault 4, resets run (core)
   * - M5
     - Plane B delivered W1's response twice. The entry was freed on the first copy, TID 0 went to W2, and the second copy was accepted for W2.
     - serious
     - None in the design. The entry is still freed on its last copy, and the specification assumes that a path never delivers one response twice, because a drain wait on every entry caps the part at about 2.1 million requests a second, half the full rate of 8-byte requests.
     - message model fault 5 (duplicating plane)
   * - M6
     - W1 timed out with its copy still in plane A while W2 waited in A's queue. Path D/A failed over, W2 was replayed on B and applied, and A then delivered W1.
     - serious
     - None in the design. Every unanswered request of the scope is replayed, sent or only queued, as the requirements ask, and the specification assumes that a failed path delivers nothing after the failover. A failed path that still delivers can reorder writes.
     - message model fault 6 (failed path still delivering)
   * - M7
     - With counts alone, W1 waited on A for W2's count on B and W2 waited on B for W1's, after a swap. In the current model the same rule lets a replay overtake an older request on the surviving plane.
     - serious
     - Plane sets with a current and a pending set per destination (S3).
     - message model fault 7, ordering run (heldswap)
   * - M8
     - A remote read with TID 7 was answered by the host, and the answer left with the part's own TID in byte 3.
     - serious
     - Host responses keep byte 3 (S5).
     - message model fault 8, health run (remote)
   * - M9
     - With both planes in the route, W1 and W2 left on A and were applied, and W1's copy on B then reached the destination after W2.
     - serious
     - None in the design. A destination that is sent redundant writes must drop the second copy of a write that it has already applied, and the specification says so. Holding each copy for the other plane's copy of the previous request would cost a second pair of counts per destination.
     - message model (only such a copy may arrive behind a later write)
   * - P1
     - Allocations of TIDs 0 and 2 to one destination entered in consecutive cycles, both read bit 0 as idle and both set it.
     - serious
     - Window writes, allocations included, are forwarded into every registered window of the same destination one or two cycles behind.
     - pipeline model faults 1 and 4, duplicates run (r1alloc)
   * - P2
     - Allocations of TIDs 1 and 2 two cycles apart each wrote back a whole window, and the second write cleared bit 1 under live TID 1.
     - serious
     - Single-bit window writes through the bit mask (R1).
     - pipeline model fault 2
   * - P3
     - The A and B copies of TID 0 were decided in consecutive cycles. The B decision read the entry before the A decision wrote it, and both were accepted.
     - serious
     - Tracker entry writes are forwarded by TID into the registered entries behind them.
     - pipeline model fault 5, duplicates run (r1offset)
   * - P4
     - A window forward without the destination compare carried the free of bit 0 of one destination into an allocation for another, and TID 4 was given bit 0 beside live TID 2.
     - serious
     - Window forwards compare the destination.
     - pipeline model fault 6 at five TIDs (single run, not at the size of ``make model``)
   * - D1
     - W1 left on A and timed out with its copy still in the plane. A swap moved the destination to B, the timeout had ended W1's count, so W2 became current at once and reached the destination first.
     - serious
     - A request that times out counts until its entry is freed. The request timeout counts from allocation and starts again at a replay.
     - message model fault 10, ordering run (a swap after a timeout is still to be added)
   * - D2
     - With both planes in the route, W1's copy left on A and W1 then timed out. The timeout cancelled W1's queued copy on B, so W2 left on B at once and reached the destination before W1's copy on A.
     - serious
     - A timeout cancels unsent copies only when no copy of the request has left. Otherwise the other copy is still sent and its response is a late copy.
     - message model (design run); a redundant request that times out with one copy sent is still to be added to the errors run
   * - D3
     - Path A lost W1's response and delivered W2's. The host saw W2 answered, A then failed, and the replay of unanswered W1 undid W2.
     - serious
     - None in the design. The specification assumes that a path which loses a packet for a destination delivers no later one in that direction.
     - message model fault 11 (responses delivered behind a lost one)
   * - D4
     - Path A lost W1 and delivered W2, while W1's redundant copy on B arrived after W2.
     - serious
     - None in the design. The same assumption, for requests.
     - message model fault 12 (requests delivered behind a lost one)
   * - D5
     - Software failed a healthy plane by CONTROL bit 2 while it held writes. The replays went out on B, and plane A, which was not silent, still delivered the older copies.
     - serious
     - Software first swaps in a route table that avoids the plane and waits REQUEST_TIMEOUT + DRAIN_TIMEOUT + 10 ticks, so that nothing is left to replay (integration notes, section Service).
     - ordering run (service)
   * - D6
     - At a cut-through latency of 12 cycles the CRC verdict on the host packet comes one cycle after the plane port has taken the last data byte, so a port that takes the mark only with a data byte sends a bad packet with a good CRC.
     - serious
     - The plane port accepts the mark until it loads its first CRC byte.
     - errors run (crc), at the memory-phase offset that gives 12 cycles
   * - D7
     - A host response queued on A was replayed on B when A failed and its TID freed, while its cancelled descriptor still waited in A's queue. After A was restored the TID went to W2, pushed behind W1, and the old descriptor came alive and sent W2 ahead of W1.
     - serious
     - A TID is not allocated while a descriptor naming it is still in either queue, cancelled or not.
     - message model fault 13 (with a plane restore)
   * - D8
     - A redundant W1 lost its copy on A when A failed, and its copy on B was still unanswered when A was restored. W2, again routed to both planes, matched the current set {A, B} and left on A at once, ahead of W1.
     - serious
     - The replay takes the failed plane out of the destination's current and pending sets, so W2 starts a new set and waits. A restore takes effect only once the replay is done.
     - message model fault 14 (with a plane restore)
   * - G1
     - Refused reads arrived one every 8 slots while both planes kept the host transmitter busy with 16-byte remote writes. The transmitter had already chosen the packet after the one it was sending, so the first refusal left at the second packet boundary after its verdict and three refusals waited at once. The specification said that a waiting refusal leaves at the next boundary.
     - minor
     - None in the RTL, because choosing ahead is what lets the first word of a packet be read in time. The specification now says that a refusal is taken when the next packet is chosen, so it can wait behind the packet being sent and the one already chosen, and that at most three wait. The queue keeps four entries, and the fourth is never filled.
     - errors run (refusals), with the testbench's check that every packet chosen after a refusal's verdict is a refusal until its answer
   * - G2
     - Plane A sent 16-byte remote writes and 8-byte remote reads in turn at the full port rate while both planes probed 16 destinations. A probe sweep held the TID allocator for 38 cycles, because probes came before remote requests, so a staged write waited for its TID and the next write found both staging buffers full and was dropped (0x1E read 1). The interface says that the staging keeps up at the full port rate.
     - serious
     - Remote requests take TIDs ahead of probes, after the host. A probe waits a round, which its sweep allows for.
     - staging run (rate), which fails on the earlier order
   * - F1
     - A path scope of 0x11 on A held the replay of y1, a pending-set write, while x1, the write it waited for, sat on B behind x2 to 0x22. Plane A then failed by command, and its scope queued behind the running one. x2 waited for that scope to start, x1 behind it, y1 for x1, so neither scope could end.
     - serious
     - A later failure of the plane being replayed joins the running scope (up to four destinations or the whole plane), and the scan starts again. A replay that the ordering rule holds when the scope grows is taken back and offered again after the older entries of the grown scope, and the engine goes on taking while an offered replay is held. On a plane whose path has failed, a head to that destination leaves the queue unsent, so it holds up nothing.
     - replay bench (f1). It failed on the first RTL of the fix, because the replay of y1, taken back when the scope grew, was offered again while the new scan had not yet found x0, so the loop stood until x1 and x2 timed out. The parked replay now waits while a scan runs with the set being sent empty. The parts of the fix are also exercised by the ordering run (failcopy, pendfail)
   * - F2
     - Plane A failed, and plane B failed before A's replay had offered P, a posted write queued on A. The scope ended without taking P, so its count kept the destination's later packets waiting after B's restore, and a timed-out request's copy queued for A was never cancelled.
     - serious
     - When the surviving plane has failed as a whole the scope runs on without sending: posted packets and host responses are dropped and freed, requests are left to their timeout, and a descriptor offered before the failure is dropped as if sent. Both scopes end, so both planes can be restored.
     - ordering run (bothfail)
   * - F3
     - 0x90 had current set {B} and a pending set {A} when A failed. The take of the pending write waited, so the sets still named A, and a new write w joined the pending set on failed A. After the scope ended w stayed there and later reached 0x90 behind a newer write.
     - serious
     - A new packet that joins a pending set naming a failed plane, or a plane whose path to the destination has failed, is sent on the other plane, as the take will rename the set.
     - ordering run (pendfail)
   * - F4
     - Write C was cut through on A when A failed at its byte 7. It was the only member of A's ready set, so its replay started on B while bytes 8 to 15 still arrived. C's CRC then failed, but nothing cancelled the copy on B, which ended with a good CRC.
     - serious
     - A member is taken only once its host packet has ended, and one that ended with an error is passed over. The take sets the entry's queued flag for the surviving plane, so a cancel, an answer or a timeout stops the replayed copy like any other.
     - ordering run (badcopy, cutcopy)
   * - F5
     - X, a read in A's ready set, timed out and stayed in the set. After 2,048 host packets TID 9 went to Y, a write to another destination with the same 11-bit sequence number, and the path failure of X's destination replayed Y in X's place, ahead of an older write of Y's destination.
     - serious
     - A member leaves its set when its entry times out or is freed. The take also checks the entry's kind, plane set and destination, and a refill keeps each entry once.
     - pipeline model (ready set with TID reuse and a 2-bit sequence number)
   * - F6
     - P1, a posted member being sent on A, could leave the set at its first byte under one reading of sent. A failed at byte 3, P1 was cut and still queued, and Q behind it was replayed first from the set.
     - serious
     - A posted packet or host response leaves the set only when its queued flag clears (last byte read) or its copy is cancelled.
     - ordering run (cutcopy)
   * - F7
     - A plane failed by command still held W1 in flight. The replay sent W1 on B at once, W2 followed on B, and W1's old copy then arrived over A.
     - serious
     - None in the design. A plane failed by command must meet the assumption of a silent failed path, and software stops a working plane before it sets the CONTROL bit (row D5). The text now says so.
     - ordering run (service), as for row D5
   * - F8
     - Plane A was failed while its ready set was empty and complete. Read as written, every head on B waited for the first scan, up to 256 slots, with nothing to replay.
     - serious
     - A ready set that was complete at the declaration leaves nothing outside it, so a head needs only the check against the set. A failure that comes before the refill of an emptied set still starts from a scan, and the text says so.
     - workload run (port rate 4.000)
   * - F9
     - A posted write waited at A's head behind a timed-out read whose free waited for its delivery to the host. After about 1,360 host packets the write lay outside the 1,024 of the sequence window and was sorted behind a younger write to its destination.
     - serious
     - A timed-out request stops counting once its copies are back or drained, delivered or not. Every host packet takes its own number. The window condition is given per replay and for the refill.
     - reference model test, replay bench (f9)
   * - F10
     - The engine holds four sets of N_REPLAY_DESC descriptors, so at 16 it has 64 in flops where the estimate assumed about 32.
     - serious
     - Not changed. The count is recorded at synthesis against the locked ceiling of 80,000 cells, and the units text gives the four sets.
     - synthesis cell count (size-02)
   * - F11
     - A 12-byte write whose words were all read by byte 6 was failed at byte 8. The specification finished it and did not replay it, while the interface cut it and did not replay it, so no copy arrived.
     - minor
     - Both documents say that a copy whose last data byte has been read finishes with its CRC and is not replayed, and that for a copy cut through the last data byte is the one taken from the host receive path.
     - ordering run (cutcopy, sending)
   * - F12
     - A host response took the number of the next ordered packet, so a host response and a write to one destination had the same number and the head rule gave two orders.
     - minor
     - Every host packet takes its own issue sequence number.
     - every run, through the sequence numbers of the queue descriptors; no run makes two numbers meet
   * - F13
     - A redundant read timed out with its copy on B queued behind a held head, so its error response waited past the interface's bound.
     - minor
     - The interface gives the extra wait, and the TID is marked ready only after the error response is written.
     - ordering run (failcopy)
   * - F14
     - Refusals take priority at the host transmitter, so a timed-out entry could wait for delivery past the 11-bit drain age.
     - minor
     - The ageing visit marks a timed-out entry whose copies are back or drained while it waits for delivery, so no age is compared after that.
     - replay bench (f14), with the host transmitter held off the ready map by a force, because a stream of refused reads alone does not starve it
   * - H1
     - A take started on the first member of the failed plane's set in the cycle in which that member's timeout, free or queued-flag clear came on the flag port. The member left its place under the take, the tracker compared the next member's sequence number with the entry it had read, the take was refused, and the next member was shifted out untaken, so it was never replayed.
     - serious
     - The first member stays in its place from the cycle its take starts until the take is done, and the tracker's check at the take passes over a member that ended meanwhile.
     - none at the pins. Only plane A's queued-flag clear reaches the engine in the phase in which the tracker picks a take in the next cycle, and a covered first member's clear needs the scope to grow, which now drops the set (row H2). A replay-bench case was tried on the engine before the fix and did not show the fault at the pins, so no case stands for it.
   * - H2
     - Path D1 on plane A failed with A's set holding X to D2 (#10), Y to D1 (#11) and Z to D2 (#12). X was dropped as outside the scope and Y was taken. Path D2 then failed during Y's take and joined the scope, Z was taken from the set while X came only from the new scan, and D2 received #12 before #10 on plane B.
     - serious
     - When the scope grows, the set being sent is dropped but for a member whose take has started, and the new scan finds its members again in issue order beside the older entries of the grown scope.
     - replay bench (r2)
   * - H3
     - A timed-out request that a scope's scan finds only to cancel its queued copy lives for its request timeouts and its drain timeout, 144 ticks at the reset values with one replay, which is more than the 1,023 host packets over which an 11-bit difference orders two numbers. Sorted among much younger candidates, it made the insertion write one entry twice and lose another.
     - serious
     - Such a request is sorted ahead of every other member of the building set and never compared with them by number. A building set that overflowed with only such requests leaves the head rule with nothing known.
     - replay bench (r3), assertion building_in_issue_order
   * - H4
     - A scan found 20 candidates and kept the 16 oldest, and all 16 timed out before the scan ended. The engine took the empty building set for the end of the scope, so candidates 17 to 20 were never replayed and the head rule let younger heads on plane B go. This was already so in release 1.1.
     - serious
     - A scan whose building set overflowed and whose kept members have all ended is started again.
     - replay bench (r4)
   * - H5
     - A running scope of plane A held four destinations when a fifth path of A failed. The fifth failure was queued behind the scope, a head on B to the fifth destination waited for it, a replay to D1 waited for a D1 request queued on B behind that head, and all waited until the D1 request timed out with status 0x0001. This was already so in release 1.1.
     - serious
     - Fixed in release 1.3. For each plane the replay engine mirrors the health table's path-failed bits in a map of 256 bits, so every path failure of the plane being replayed joins the running scope, however many came before, and the scope covers exactly the destinations whose heads on the surviving plane wait for it.
     - replay bench (r5), and failover run (fifth, with a sixth path failing after the fifth), both failing on release 1.2's RTL
   * - H6
     - The bound of 118 ticks on the request and drain timeouts gave 118 x 256 + 2,560 = 32,768 cycles, one host packet more than the 1,023 of the compare window at one packet every 32 cycles.
     - minor
     - The bound is 117 ticks.
     - none; a document error
   * - H7
     - A member removed in the cycle in which a full ready set is offered a new candidate still holds the top place, so the candidate stays out and the set needs a refill pass.
     - minor
     - Not changed. The set then starts a replay as an incomplete prefix, as release 1.1 did in the same cycle.
     - none; performance only
   * - H8
     - A set loaded from the building set during a scope of plane A can lead with timed-out requests (row H3), and the assertion that A's set is in issue order then failed in a variant of case r3 whose requests were answered after the scan.
     - minor
     - The assertion holds A's set to issue order only while A is not being replayed.
     - replay bench (r3), the variant run by hand
   * - H9
     - While the error response of a timed-out redundant request waits for its copy held in a queue, the tracker's ageing visit stops, so a drain timeout that would free that queue head never comes, and the part waits for an answer that a silent path never sends. Case r3 relies on this stall, with REQUEST_TIMEOUT 4 and DRAIN_TIMEOUT 40, inside the specification's limits. Not checked on release 1.1's RTL, whose tracker is the same.
     - serious
     - Fixed in release 1.3. The ageing visit goes on while an error response waits for a held copy. A request that times out meanwhile keeps its error response owed in the issued state, and the ageing visit writes it once no other waits and none of its copies is queued.
     - replay bench (r6, and r6b with two error responses waiting), and failover run (heldcopy), each failing on release 1.2's RTL
   * - H10
     - The assertion ``sent_release_not_lost`` of plane B's egress queue failed in variants of case r3 in which 4 or 24 redundant requests were taken while held writes were still being sent on B, each take with a health update, which held off the tracker's sent event for more than one packet. Not checked on release 1.1's RTL.
     - serious
     - Fixed in release 1.3. Each egress queue keeps six sent events, which go ahead of the replay takes once two wait, and it starts no packet while four wait, so the two packets that can then be under way still find room and no sent event is lost. The assertion now holds the queue to its six places.
     - replay bench (r7 with 4 redundant takes, r8 with 24), and the chip's sentevents run (the same takes at the pins, in ``make test`` but outside the sign-off bench check), each failing on release 1.2's RTL by the assertion
   * - H11
     - The specification bounds the wait of a posted packet by REQUEST_TIMEOUT + DRAIN_TIMEOUT, which leaves out the replays of the request that it waits behind.
     - minor
     - Fixed in release 1.3. The bound is (r + 1) x REQUEST_TIMEOUT + DRAIN_TIMEOUT ticks for r replays of the request ahead, which grows only when both packets are replayed onto a failed path (row J6).
     - none; a document error
   * - J1
     - Path 0x11 of plane A had failed and its scope had ended. A posted write H to 0x11 and W1 to 0x22 waited on B, and W2 to 0x22, moved to A by a swap, was held at A's head. Path 0x22 of A then failed. The health monitor made H wait for the engine, since 0x11's path on A had failed while A's flag was set, but the new scope held only 0x22, so H never got its clear, W1 waited behind H, the replay of W2 waited for W1, and B stopped for good. Release 1.2 behaved the same, since its four destinations were also cleared at each scope start.
     - serious
     - The engine mirrors every failed path of each plane, set and cleared in the same cycle as the health table, so a scope covers the destinations of earlier scopes too. A head to such a destination leaves once the scan has found nothing older.
     - replay bench (r9), which fails on release 1.2's RTL
   * - J2
     - A request R2 to 0x50 timed out while another error response waited, so its error response was owed and the entry stayed issued. Once drained it was marked as no longer counting, a newer write W3 to 0x50 went out, and a later failure of path 0x50 on A would have replayed R2 behind W3 if the scan and the take had taken an issued entry of that kind for a live request.
     - serious
     - An issued entry of either timed-out kind is never a candidate. The scan takes it only to cancel a copy still queued for the failed plane, the take checks its kind, a response to it is a late copy, and its mark of not counting is kept through the write of its error response.
     - replay bench (r10), which fails on an engine and tracker without that check of the kind
   * - J3
     - An error response R1 waited for its copy held behind a head. R2, whose copy was held behind a later head, and R3, whose only copy had been lost, timed out meanwhile. Once R1 was written, the ageing visit reached R2 first and let it wait in R1's place with its copy still held, so R3's error response came only when R2's head was let go, past the bound of the interface.
     - minor
     - An owed error response is written only once none of its copies is queued, and a timeout waits in the owed state while any error response is owed, so an error response waits for at most the one that was waiting at its timeout.
     - replay bench (r11), which fails on the first draft of the release 1.3 tracker
   * - J4
     - Plane A failed with 200 unanswered reads. The scope's scans followed one another for about 6,600 cycles, each taking the event slots and the spare read of phase 0, and a read on B timed out about 4,000 cycles after the bound of the interface, because the ageing visit had no slot meanwhile.
     - minor
     - Not changed. The interface gives the extra wait: up to 512 cycles for each scan that runs meanwhile, and a failover runs one scan for each 16 packets it replays, one at its end and one each time its scope grows.
     - none; a bound of the documents
   * - J5
     - With the sent events ahead of the replay takes, as first drafted, a take could wait behind a host packet's end, a delivery and the failed plane's last sent event, each with its health update, which broke the derivation of the 48-cycle bound on the first replayed packet.
     - minor
     - Takes go first again, as in release 1.2, and sent events go ahead of them only once an egress queue holds two. The bound's derivation is unchanged.
     - ordering run (staleset), which checks the 48-cycle bound
   * - J6
     - A take renames both sets of the destination to the surviving plane, so a posted packet in the pending set leaves once the replay of the request ahead has been sent. Its wait grows with that request's replays only when both are replayed onto a failed path, from two sets, after the destination's path on the surviving plane failed first.
     - minor
     - The specification names that case with the corrected bound of row H11, and gives the REQUEST_TIMEOUT that keeps the engine's compares within the window for it.
     - none; a document error
   * - J7
     - A request to 0x15 on plane B waited in B's queue behind a head that the ordering rule held, and timed out there without ever being sent. The tracker counted the timeout as a miss on every plane of the request's set, so with MISS_THRESHOLD 1 the healthy path 0x15 on B failed. The specification counts a miss only on the planes that carried a copy. This was already so in release 1.1. It was seen while the failover run was written.
     - serious
     - A timeout counts a miss only on the planes whose copy is no longer queued, that is the planes that carried a copy.
     - replay bench (r12), which fails on release 1.2's RTL
   * - K1
     - After a core reset, route entries with the probed bit, PROBE_INTERVAL 32 and MISS_THRESHOLD 1 were written and swapped in during the quiet period. The sweep fell due there and its probes left, while the closed receive ports discarded the answers, so each probe counted a miss, every path failed and then the plane. The generator had held probes off until the ports opened, and the reference model sent none there, so no run showed it.
     - serious
     - No sweep starts while the ports are closed. A sweep that falls due then, by PROBE_INTERVAL or by a restore, starts in the first cycle in which ready and the slot timer's lock are both set, one sweep to a plane.
     - quietprobe run (single, three), which fails on release 1.3's RTL, and the model test of the rule
   * - K2
     - With PROBE_INTERVAL 100 written in the quiet period, the interface's first text had the first sweep start as the ports opened, at cycle 16,640 after the reset, while it falls due only 100 ticks after the sweep of the reset, at cycle 25,600. The text also let a probed bit count before its table was swapped in.
     - minor
     - The interface says that only a sweep that has fallen due starts as the ports open, that any other starts within one tick before PROBE_INTERVAL ticks after the sweep of the reset, and that the probed bit counts once COMMAND bit 0 has swapped its table in.
     - quietprobe run (late), in which the first sweep falls due 36 ticks after the opening
   * - K3
     - The first text had a plane restore written in the quiet period leave the plane's paths failed until the ports opened. After a core reset nothing can be failed then, since the sweep of the reset clears every health entry and no probe or request can count a miss with the ports closed.
     - minor
     - Both documents say that such a restore finds nothing to clear and that its restore sweep runs when the ports open.
     - none; a document error
   * - K4
     - With ``sync`` missing, STATUS reads 0x0300 and the ports stay closed, while the register table called bit 8 "ready (ports open)".
     - minor
     - Bit 8 is named as the end of the quiet period, with the ports open once bit 6 is set too.
     - none; a document error
   * - K5
     - The first text cited a design review row that did not exist yet, and put the rules for the quiet period between the sentence on the ports' opening and the sentence that refers back to it.
     - minor
     - The row is K1, and the rules follow the reason for the quiet period.
     - none; a document error
   * - L1
     - The gate is a size-1 cell. Eight scan-flop clock pins (8 x 2.94 fF) and about 130 um of leaf wire give about 42 fF, on which the gate's edge is about 0.18 ns at the typical corner, over the 150 ps clock-pin slew limit, and its delay at the slow corner grows to about 0.37 ns. The rule of at most eight bits a gate meets the fanout limit but not the slew limit.
     - serious
     - The tree builder puts a buffer sized by the load behind every gate, as it put one ``sg13g2_buf_16`` behind each of release 1.4's 94 gates, and the gate's own output drives only that buffer. The specification says so, and the first layout's tree is read for it.
     - sign-off ``clocks`` (clock-pin slew at the typical corner) and ``electrical`` (slew) on the first gated layout
   * - L2
     - A gate's clock pin comes about 0.47 ns before its registers' at the slow corner by design. Counted as a clock pin, it alone passes the skew aim of 0.30 ns, and with the registers' spread the 0.6 ns limit, and at the fast corner it would cut the stagger's 1 ns separation to about 0.94 ns at the skew limit.
     - serious
     - Skew and stagger count register and SRAM clock pins, and the gate's pin is judged by its gating checks. The clock tree and stagger checks name the earliest and latest pins that they count, so a gate pin among them shows; the sign-off figure of release 1.4, with 94 gates in the tree, had a register as its earliest pin.
     - the project's clock tree and stagger checks, which print their earliest and latest pins, and sign-off ``clocks``
   * - L3
     - The plan gave an enable about 0.2 ns less than a data input, while gate and buffer come 0.4 to 0.5 ns ahead of the registers at the slow corner, with a latch setup of 0.25 to 0.37 ns. The flag port's enable is no plain decode: its TID and strobes pass the copy count, the decision's state compare and a phase multiplexer before the group compare.
     - minor
     - The figure is corrected to about 6.5 ns for clock-to-output and logic, and the flag port is named as the deepest enable, whose gating slack is read in the first timing run.
     - sign-off ``slack`` (gating, ``func``, slow corner)
   * - L4
     - The table's rows added to 3,438 bits, not the stated 3,380, and the release 1.0 row gave 1,200 bits under 94 gates, 12.8 bits a gate, against the rule of eight.
     - minor
     - The table gives 1,328 bits under the 94 gates of release 1.0 (70 gates of a byte and 24 of a 32-bit word, each behind its buffer) and 3,440 bits in the new banks, with the SRAM read data at 368 bits.
     - none; a document error
   * - L5
     - The plan counted the gates against the hold multiplexers and the TID decode that they replace, but the assignments stay behind the gate with their per-bit conditions, so synthesis keeps both, and the gates' area is mostly added.
     - minor
     - The plan counts the gates and their buffers as added area, and names the SRAM read data and the counters as the banks that lose a multiplexer.
     - the cell count and area of the first gated synthesis and layout
   * - N1
     - The bound on ``scan_en`` in ``shift`` (``set_max_delay 7.0``, ``set_min_delay -16.0``) is the same check as the input delay, but it still starts at a port, so every scan flop would stay a register on a port path. A group 3 flop clocks about 6 ns after the mode's mean arrival at the slow corner, against a window of 0.75 ns, and the 55 functional port registers cannot be listed as clocked apart.
     - serious
     - None needed. Sign-off's port skew check counts the registers of ports with an input delay, and a bound leaves them out: on release 1.5's layout the clock check passed with the bound, 15 of 15 items, and failed on every scan flop with the input delay (scanen-02 against scanen-01).
     - sign-off ``clocks`` (port skew in ``shift``), which fails with an input delay on ``scan_en`` in ``shift`` (scanen-01)
   * - N2
     - The ``scan_en`` tree of release 1.5 is a chain of 22 cells, 8.5 ns from the pad, which leaves +0.018 ns of setup at a group 0 flop, and one buffer per gate takes insertion down by up to 0.3 ns, about 0.29 ns of that slack. ``scan_en`` is constant in every repair before routing, and the switch latches, clocked after the pad and trunk alone, have the least budget.
     - serious
     - The routed passes of the test modes time ``scan_en`` and repair it to their setup margins of 1.4 and 2.9 ns. The first trial build with the new constraints read +1.491 ns in ``capture`` and +3.035 ns in ``shift`` (clock-06, trial 7), and the release's figures are read at sign-off and by the scan-enable check.
     - sign-off ``slack`` in both test modes, and the scan-enable check, which fails on a copy with eight delay cells on ``scan_en`` (its bad case)
   * - N3
     - The stagger's margin at the fast corner was derived from a slow-to-fast ratio of 2.3, while run-26 measured 0.299 ns against 0.172 ns of skew, a ratio of 1.74. At the 0.6 ns skew limit the separation is then about 1.02 ns rather than 1.14 ns, and the gates' clock pins, 0.14 to 0.33 ns ahead of their registers at the fast corner, would take it below 1 ns if they counted.
     - minor
     - The gates' pins do not count, because ``SCE`` holds every gate open in ``shift`` and a gate's latch never changes there. The stagger is read on the final routed layout at both corners.
     - the stagger check on the final layout
   * - N4
     - A gate moved one level up the tree that also takes a pad comes about 0.76 ns ahead of its registers, which leaves an enable about 6.1 ns, not 6.5 ns.
     - minor
     - The figure is corrected in the specification. The worst enable is read as gating slack at sign-off after the ECO pass.
     - sign-off ``slack`` (gating, ``func``, slow corner)
   * - N5
     - The unshared part of the tree between two pins of different groups is 1.5 to 1.7 ns at the slow corner, so the 5% derates add about 0.16 ns, not 0.11 ns, and a spread of 0.17 ns gives about 0.33 ns of skew. A level of 0.25 to 0.3 ns with a pad of 0.10 to 0.12 ns does not always land inside a window of 0.17 ns.
     - minor
     - The aim is 0.14 ns, a moved gate may take pads as well, the pad is counted at 0.10 ns, and a second round corrects the leaves on the wires of the first.
     - the clock tree check on sign-off's parasitics
   * - N6
     - The section Insertion and skew says that skew counts all clock pins, while section Gates and registers in the layout counts register and SRAM pins only.
     - minor
     - One definition, register and SRAM pins, in both sections.
     - none; a document error
   * - M10
     - Under the earlier rule a posted packet stopped counting once sent. W1 (posted) to D leaves on A, a swap moves D to B, and W2 leaves on B at once and is applied first, since the planes' transit times differ.
     - serious
     - The packet after a posted one keeps the current set's planes while the posted one may be on its way, and the move waits for a packet that expects a response or for the drain timeout since the last posted send on those planes (specification, Ordering).
     - message model ``FAULT`` 15; replay case ``swap_posted``
   * - M11
     - Under the earlier replay rule W1 is queued on A, a swap moves D to B, W2 is pending on B, the path D/B fails, and W1 and the replay of W2 wait for each other.
     - serious
     - After a finished scan a surviving-plane head older than the oldest kept member that is not a timed-out request leaves (specification, Ordering during a replay).
     - message model ``FAULT`` 16; replay case ``replay_circular``
   * - T1
     - D receives only posted writes on {A}. Software swaps D to {B}, waits 114 ticks as the integration notes said and sets CONTROL bit 2. Under the new rule W2 to Wn still leave on A, because no request follows them, so Wn-1 is still on its way on a healthy A when Wn, queued, is replayed on B and can reach D first.
     - serious
     - The service procedure sends each moved destination a read after the swap and waits for its answer before the timed wait (integration notes, Service; interface, Plane failure by command and by detection).
     - none run; a procedure of the documents
   * - T2
     - Bit 31 could be stale at the next lookup. W1 (posted) leaves on A, D is swapped to {B}, R joins {A} behind W1 and clears the bit, then R is dropped for its CRC or its framing. The next packet Y to D is looked up before R's end reaches the health entry, reads the bit clear, starts the pending set {B}, and leaves on B ahead of W1 once R's count ends.
     - serious
     - The host ingress sets the bit in the host's own health access at the first phase 1 after the drop, before the next lookup, and a packet cut short while its TID is being found delays the lookup of the packet that cut it by one slot (specification, Ordering).
     - replay case ``drop_after_posted``
   * - T3
     - A redundant read C to D2 leaves on B, its A copy held in A's queue. A host response H to D2 starts the pending set {A}. C times out with its A copy still queued, so it keeps counting, and A then fails. H is the first member of the set being sent and waits for D2's count, which waits for the cancel of C's A copy, which the scan kept for the next set, which waits for H's set to go.
     - serious
     - The ageing visit cancels a copy queued for a failed plane or path of a timed-out request, or of a posted packet with a copy on each plane, and frees the posted packet whose other copy has left (specification, Ordering during a replay).
     - replay case ``failed_copy_wait``
   * - T4
     - A is restored just after one of its sweeps starts. A is back in service, but its restore sweep waits for the sweep under way. A read to 0xF0, whose path on A is dead and not probed, times out and fails the path, and the restore sweep then clears that failure, so later reads to 0xF0 go to A again and time out.
     - serious
     - The sweep under way stops at its next route read and the restore sweep starts at once, and a plane that is failed when the restore is taken stays failed until its restore sweep has passed destination 255. A restore of a plane in service keeps the window, because stopping new path failures ahead of the pointer would delay detection (specification, Path and plane failure).
     - replay case ``restore_window``
   * - T5
     - A host response H that joined a pending set of both planes went out on both planes, which the interface forbids, and a later route of D to one plane within that set could let a request overtake H on the other.
     - minor
     - A host response always leaves on one plane, and keeps its order only against the later packets to its destination on that plane (specification, Ordering; interface, Remote requests and host responses).
     - replay case ``host_response_plane``
   * - T6
     - The interface said that a copy whose last data byte had already left ends whole, the specification that it must have been read. A response accepted between the read and the byte's departure is a cut copy by one and a whole copy by the other.
     - minor
     - The interface says "read", as it does for a failover.
     - replay case ``copy_at_answer``; a document error
   * - T7
     - The interface did not say that a timeout register written 0 acts as 1, so its bounds with REQUEST_TIMEOUT = 0 (1,280 cycles) were shorter than the part's (1,536).
     - minor
     - The interface states the rule where the timeout bounds are given.
     - replay case ``zero_timeouts``; a document error
