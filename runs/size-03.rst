size-03: cell counts of release 1.1 by unit
===========================================

Release 1.1 was built from commit 9f9f48f. A checkout with the RTL, constraints and scripts of that
commit was synthesized twice into a build folder of its own, on 4 threads, with the project's
synthesis script and its settings (the slow-corner libraries, the technology LEF, the functional
constraints and the registers kept as written). ``make synth`` gave the flat netlist of release 1.1
again, byte for byte. It has 58,328 cells, 8,695 of them registers, including the 82 pads and the
11 SRAMs, which is the count of the netlist's cell report. The 58,299 cells that the README and
the specification quote at synthesis are sign-off's figure of the same netlist (run-18), which
counts only instances with a connected pin and leaves out the macros. It therefore lacks the 11
SRAMs and the 18 supply pads.

``make unit-counts`` (``tools/unit_counts.tcl``) runs the same synthesis with every instance of
``rpm_core`` and every wrapper kept as a module of its own, so that each unit is built inside its
own borders and its cells are counted in its module. It writes ``units.txt`` and the cell report by
module into ``$(BUILD)/unit-counts``. The clock gates and synchronizers inside a unit are counted
with that unit (98 cells in all), and the four clock multiplexers of ``u_clock_groups`` with it.

.. list-table:: Cells by instance, with the hierarchy kept (this record)
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Registers
   * - ``u_host_rx``, ``u_a_rx``, ``u_b_rx``
     - ``port_rx``
     - 264, 264, 262
     - 42 each
   * - ``u_host_tx``, ``u_a_tx``, ``u_b_tx``
     - ``port_tx``
     - 213, 202, 203
     - 30 each
   * - ``u_slot_timer``
     - ``slot_timer``
     - 34
     - 11
   * - ``u_route_lookup``
     - ``route_lookup``
     - 239
     - 28
   * - ``u_request_tracker``
     - ``request_tracker``
     - 14,562
     - 2,292
   * - ``u_replay_store``
     - ``replay_store``
     - 1,672
     - 20
   * - ``u_replay_engine``
     - ``replay_engine``
     - 20,935
     - 2,201
   * - ``u_health_monitor``
     - ``health_monitor``
     - 2,078
     - 314
   * - ``u_dup_filter``
     - ``dup_filter``
     - 1,074
     - 75
   * - ``u_a_egress``, ``u_b_egress``
     - ``egress_queue``
     - 2,524, 2,498
     - 479 each
   * - ``u_host_merge``
     - ``host_merge``
     - 5,237
     - 867
   * - ``u_spi_slave``
     - ``spi_slave``
     - 462
     - 131
   * - ``u_csr``
     - ``csr``
     - 2,410
     - 443
   * - ``u_host_ingress``
     - ``host_ingress``
     - 793
     - 271
   * - ``u_a_ingress``, ``u_b_ingress``
     - ``plane_ingress``
     - 914, 911
     - 254 each
   * - ``u_route_ram0``, ``u_route_ram1``
     - ``sram_256x16``
     - 66 each
     - 17 each
   * - ``u_tracker_ram``
     - ``sram_256x48``
     - 217
     - 49
   * - ``u_replay_ram0`` to 3
     - ``sram_256x32``
     - 125, 126, 125, 126
     - 33 each
   * - ``u_health_ram``
     - ``sram_256x32``
     - 130
     - 33
   * - ``u_dup_ram``
     - ``sram_256x64``
     - 274
     - 65
   * - ``u_a_egress_ram``, ``u_b_egress_ram``
     - ``sram_256x32``
     - 126 each
     - 32 each
   * - ``u_clock_groups``
     - ``clock_groups``
     - 34
     - 0
   * - ``u_spi_clock_mux``
     - ``clock_mux``
     - 1
     - 0
   * - ``u_reset_sync``
     - ``reset_synchronizer``
     - 3
     - 2
   * - ``u_core`` itself
     - ``rpm_core``
     - 909
     - 45
   * - the top itself (pads)
     - ``prospero_chip``
     - 82
     - 0
   * - all
     -
     - 60,287
     - 8,759

The kept run holds 1,959 cells (3.4%) and 64 registers more than the flat netlist, so each unit's
count is a few percent above what it holds in the flat netlist. Logic is not shared or simplified
across the kept borders, which adds 1,034 inverters, 625 buffers and 236 other gates. The 64
registers are the upper half of the request tracker's timeout header (``error_write_data[127:64]``).
The header is written to banks 0 and 1 only, which the flat synthesis sees through the replay
store's border, so there these bits are never read and are dropped. Registers counted by name prefix
in the flat netlist agree with the kept run for every other unit, and give 2,228 for the request
tracker against 2,292.

.. list-table:: Counts of this record against the specification's estimates (section Units and pipeline)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Estimate
     - Ratio
   * - ``port_rx`` x3
     - 790
     - 126
     - 2,100
     - 0.38
   * - ``port_tx`` x3
     - 618
     - 90
     - 1,800
     - 0.34
   * - ``slot_timer``
     - 34
     - 11
     - 100
     - 0.34
   * - ``route_lookup``
     - 239
     - 28
     - 1,000
     - 0.24
   * - ``request_tracker``
     - 14,562
     - 2,292
     - 3,500
     - 4.16
   * - ``replay_store``
     - 1,672
     - 20
     - 1,200
     - 1.39
   * - ``replay_engine``
     - 20,935
     - 2,201
     - 8,000
     - 2.62
   * - ``health_monitor``
     - 2,078
     - 314
     - 3,000
     - 0.69
   * - ``dup_filter``
     - 1,074
     - 75
     - 1,500
     - 0.72
   * - ``egress_queue`` x2
     - 5,022
     - 958
     - 4,000
     - 1.26
   * - ``host_merge``
     - 5,237
     - 867
     - 3,500
     - 1.50
   * - ``spi_slave``, ``csr``
     - 2,872
     - 574
     - 2,500
     - 1.15
   * - wrappers (SRAM, clock, reset)
     - 1,545
     - 379
     - 200
     - 7.73
   * - ``host_ingress``, ``plane_ingress`` x2
     - 2,618
     - 779
     - none
     -
   * - ``rpm_core`` and ``prospero_chip`` themselves
     - 991
     - 45
     - none
     -

The units with an estimate hold 56,678 cells against the 32,400 estimated. The ingress units have
no row in the specification's table. The wrappers' count includes the 11 macros.

Three units are at more than twice their estimate.

- ``request_tracker`` (4.2 times) keeps six flag vectors of 256 bits, one bit per TID, in flops:
  the free map, the queued flags of both planes, the in-queue flags of both planes and the host
  ready map. These are 1,536 of its registers, each with a decoded set and clear. The free map and
  the flags are also read through 256-to-1 multiplexers at the ageing pointer, the peek target and
  the lookup TID, and the allocation searches a 256-bit candidate vector in two registered stages
  (160 registers).
- ``replay_engine`` (2.6 times) keeps four sets of 16 descriptors in flops (the two ready sets, the
  set being sent and the set being built), 1,840 of its 2,201 registers. Every member compares its
  8-bit TID with each ending event in every cycle (five events for a ready set, four for the building
  set, two for the set being sent), every ready set closes its holes by a one-place shift, the copy
  of a ready set into the set being sent filters each member by the scope's four destinations and
  subtracts its key, and the head rule compares the destination and the 11-bit key of all 16 members
  of the set being sent for each of the two queues.
- The wrappers (7.7 times) are mostly the read-data registers beside the SRAM macros, 377 flops over
  the 11 wrappers. The kit has no flop with an enable, so each bit also has a hold multiplexer of two
  or three cells. The clock and reset wrappers are 38 cells.

The replay engine alone was synthesized as in size-02, with the slow-corner cell library, the
technology LEF, registers in their true polarity and no constraints, so built for area. At 9f9f48f it
has 20,511 cells and 2,201 registers, against 21,367 cells and 2,201 registers in size-02 at commit
bd3e81e. The breakdown below uses 20,511 cells at 9f9f48f. The engine inside the chip (20,935
with the hierarchy kept) is built for the clock under the chip's settings, so it is larger. Each
probe is a copy of the engine's RTL with one function switched off, synthesized the same way. The
copies are not in the repository. The nine probes of the ready sets' functions were each run twice,
with the same cells and registers.

.. list-table:: Replay engine probes at 9f9f48f (this record), base 20,511 cells and 2,201 registers
   :header-rows: 1

   * - Function switched off
     - Cells
     - Registers
     - Difference
   * - removal compares of the ready sets
     - 17,841
     - 2,160
     - 2,670
   * - dead marking in the building set
     - 19,369
     - 2,184
     - 1,142
   * - removal from the set being sent
     - 19,917
     - 2,201
     - 594
   * - the three removals together
     - 16,269
     - 2,112
     - 4,242
   * - hole-closing shift of the ready sets
     - 19,420
     - 2,201
     - 1,091
   * - copy of a ready set into the set being sent (scope filter and key subtraction)
     - 16,633
     - 1,945
     - 2,878
   * - copy of the building set into the set being sent
     - 20,062
     - 2,201
     - 449
   * - refill load of a ready set from the building set
     - 19,339
     - 2,201
     - 1,172
   * - append to the ready sets
     - 18,888
     - 2,169
     - 1,623
   * - head rule
     - 18,611
     - 2,185
     - 1,900
   * - scan skipping free entries (every entry read in turn)
     - 20,076
     - 2,201
     - 435
   * - take (no take starts, so the take machine, parked entry and mailbox stay at reset)
     - 19,965
     - 2,130
     - 546
   * - scope growth (no queued scope absorbed)
     - 19,449
     - 2,173
     - 1,062
   * - scope queue of one place, without growth
     - 19,224
     - 2,140
     - 1,287

The differences overlap and do not add up exactly. A gate that serves two functions goes with
either, and a function switched off also takes what only it read. The three removals cost 4,242
cells together against 4,406 one at a time. The three copies switched off together leave the set
being sent with no source, so it goes whole with all that reads it (10,518 cells are left, 9,993
fewer), and their single differences are used below.

.. list-table:: Replay engine by function at 9f9f48f (this record)
   :header-rows: 1

   * - Function
     - Cells
     - Share of 20,511
   * - removal (the three together)
     - 4,242
     - 21%
   * - set copy (ready into sending, building into sending, refill load)
     - 4,499
     - 22%
   * - head rule
     - 1,900
     - 9%
   * - append to the ready sets
     - 1,623
     - 8%
   * - scope queue and growth
     - 1,287
     - 6%
   * - hole closing
     - 1,091
     - 5%
   * - take
     - 546
     - 3%
   * - scan
     - 435
     - 2%
   * - the rest
     - 4,888
     - 24%

The rest is what no probe removes: the registers of the four sets and the others, with their load
multiplexers, the sorted insertion into the building set, the candidate pipeline, the refill control
and the scope's destinations. No layout stage was run on either netlist, and the ingress units were
not compared with any estimate.
