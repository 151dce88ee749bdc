# Prospero-RPM

Prospero-RPM is a RapidIO redundant-path manager for spacecraft payload boards. It sits between the
payload processor (host port) and two cross-strapped switch planes (A and B), forwards every host
request to its plane or to both, returns exactly one copy of each response, filters late
duplicates, and replays unanswered requests in their original order on the surviving plane when a
plane or a path to one destination fails. The chip is built in IHP SG13G2 for a 133.3 MHz core
clock: one flat core (`rpm_core`) with 11 single-port SRAMs inside an 82-pad ring
(`prospero_chip`), SPI control on its own clock, and staggered-shift scan in 16 chains.

<img src="doc/layout.png" alt="routed chip" width="360">

The picture is the routed chip of release 1.4 (run-25, the picture script of `make picture` on the change's routed DEF before fill): pads and bond
pads around the die, the SRAMs on the core edges placed from the data flow, and the
TopMetal1/TopMetal2 grid over the core.

**Status: release 1.4 (built from e78ca26) is the signed-off release.** Main is moving to release
1.5, a new base layout that gates the register banks' clocks to save power and takes in release
1.4's change. Nothing on main after e78ca26 is signed off: its figures below are release 1.4's
until release 1.5 is recorded. Release 1.4 is release 1.3 (commit 40a445f) with the fix
of design review row K1, a func setup repair and spare cells, made as an engineering change on
release 1.3's routed database (`doc/eco.rst`). `make signoff` on a clean checkout of e78ca26 (run-25) rebuilds
release 1.3's database, runs the change on it and judges it with `signoff/prospero_eco.toml` and
the project's own checks; the sign-off command ended

    SIGNOFF PASS prospero-eco: 31 passed; not applicable: rebuilt, levels, faults

with the `frozen` check passing, and `--release` on that build (release-5) ended the same way. Release 1.3
stays buildable from 40a445f, and `make signoff-base` judges its database alone with its own
configuration. One figure falls short of the change's own aims and is named under open items:
shift setup is 2 ps below release 1.3's.

## Targets and results

Every figure below comes from run-25, a clean checkout built and judged by `make signoff` (the
sign-off command with the change's configuration and the project's own checks), unless the row
says otherwise; release 1.3's figures (run-21, commit 40a445f) stand beside them. `runs/runs.csv`
lists every run with its commit, `runs/*.rst` records the decisive ones, and `runs/signoff.csv`
holds the figures that the sign-off command recorded for each configuration.

| Target (specification) | Limit | Release 1.4 (run-25) | Release 1.3 (run-21) |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.23 ns uncertainty | slack >= 0 at 7.5 ns | +0.640 ns (func), +2.766 ns (shift), +1.261 ns (capture) | +0.251, +2.768, +1.259 ns |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.134 ns (func), +0.132 ns (shift), +0.132 ns (capture) | +0.134, +0.131, +0.131 ns |
| Clock insertion from the pad pin of `clk` | <= 3.5 ns | 2.175 ns slow, 0.962 ns fast (project script on sign-off's parasitics) | 2.174, 0.963 ns |
| Clock skew over every clock pin, SRAMs included | <= 0.6 ns | 0.445 ns slow, 0.196 ns fast (tree of release 1.3, frozen) | 0.444, 0.197 ns |
| Hold buffers | < 8% of cell area | 0.58% (635 buffers) | 0.59% (635 buffers) |
| Shift-group stagger, each group's latest arrival before the next group's earliest | >= 1 ns at both corners | least 1.269 ns (fast) | 1.268 ns |
| Scan chains | 16, four per group, within 5% | 16 chains of 545 to 546 flops, spare flops on none (views-06) | the same |
| Static IR drop, functional workload | <= 1.6% per rail at the load (2% at 1.25 times) | VDD 0.341% (4.09 mV), VSS 0.335% at 67.9 mW, fed at the supply pads | VDD 0.340%, VSS 0.335% at 67.8 mW |
| Static IR drop, shift workload | <= 1.6% per rail at the load | VDD 0.467%, VSS 0.476% (project script) | VDD 0.467%, VSS 0.475% |
| Power, functional workload | no limit; reported | 67.9 mW, clock 18.4 mW | 67.8 mW, clock 18.4 mW |
| Starting utilization | 52% | 52.0% at release 1.3's floorplan (61.2% after the change) | 52.0% (60.6%) |
| Size | about 52,000 cells planned, 80,000 ceiling | 51,574 cells at synthesis of the changed RTL, 63,966 placed, 1,057,933 um2 of cells | 51,570, 62,517, 1,040,473 um2 |
| Cells of the change (`frozen` figures) | goals: none moved, removed; at most 250 resized, 1,644 added | 0 moved, 0 removed, 197 resized, 1,449 added (341 patch gates, 55 repair buffers, 1,053 spare and tie cells) | not applicable |
| Spare cells | 1% to 2% of placed cells (specification, section Spare cells) | 81 clusters, 891 spares (1.41%) and 162 tie cells, 12,786 um2 | none |
| Die outline | <= 5,953,600 um2 | 5,953,600 um2 (2,440 um square, core 1,629 um) | the same |
| Sustained rate, worst port direction | <= 4.0 core cycles per byte | 4.000 | 4.000 |
| First-byte latency to an idle plane | <= 28 core cycles | 20 | 20 |
| Line and branch coverage | >= 90% | 97.85% lines, 96.65% branches | 97.74%, 96.48% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 in control | 26 of 30, 15 of 20 |
| Bench run time, all runs together (the sign-off command's budget) | 40 s | 19.5 s for twelve runs | 29.1 s for twelve |
| Equivalence, final netlist against the changed RTL's netlist and RTL | proved | equiv 6 of 6, rtl 6 of 6 items | the same against release 1.3's |
| LVS | clean | 25 of 25 items passed | the same |
| DRC, the kit's main rules with density | no marker | 0 markers | 0 |
| Routing, antennas | no violation | 0 router violations, antennas pass | the same |

Release 1.3's figures are the floor for each slack. Shift setup is 2 ps below it, and every other
slack is at or above it; func setup rose by 0.389 ns, above release 1.2's +0.524 ns.

## Open items and weaknesses

Release 1.4's release run (release-5) passed with no open item, so neither `tb/pending` nor
`signoff/pending` exists. What falls short of the change's own aims, is left open, or rests on
less than a full check, is listed here.

- Shift setup at the slow corner is +2.766 ns against release 1.3's +2.768 ns, 2 ps less, on the
  same path (chain 15's last flop to `b_txd[7]` through the staggered group clocks). The change
  adds coupling beside the clock trunk of group 3, whose root net reads 119.5 fF against 116.6 fF.
  Three attempts: the first clean build lost 9 ps there and 0.25 ns of capture setup, because the
  patch's repair buffered release 1.3's reset net (run-23); holding that repair to the patch's own
  nets restored capture (+1.261 ns); keeping new cells 30 um clear of the clock groups' cells cut
  the shift loss to 2 ps (eco-02). The rest comes from new wires along the trunk, which crosses
  the health monitor's area, and only holding the trunk's neighbours as they were routed would clear
  it.
- Line coverage on the changed copy first came to 97.63% against release 1.3's 97.74%. The
  cut-through load of the egress queue (`egress_queue.sv`, `push_direct`) had been reached once, by
  chance, in release 1.3's workload run, and the change moved the health monitor's sweep timing off
  that coincidence. The quietprobe run's scenario direct now reaches it on purpose (quietprobe-01),
  and coverage is 97.85% of lines and 96.65% of branches. The specification's section on
  cut-through does not describe this case, a packet cleared for cut-through that is handed to the
  reader because its plane falls idle just after the offer ends.
- Func setup is +0.640 ns, above release 1.2's +0.524 ns. The worst paths left are the replay
  engine's `scan_pointer` increment and its `ready` flags from `plane`, chains of small gates with
  the frozen clock tree's skew against them. Release 1.3's worst path (plane B's egress SRAM
  output through the size-1 load buffer `max_cap16041`) reads +0.9 ns with a buffer of size 8
  beside that driver.
- The change leaves 238 gates of the old sweep logic in place without loads, so that no cell of
  release 1.3 moves or goes; a later base layout drops them. The change's own check that the final
  database computes what the changed RTL's netlist does (`make eco-verify`) rests on 4,096 random
  patterns; the proof is sign-off's equivalence check, which passed.
- The router redrew 1,872 nets of release 1.3 beside the new ones (`nets_rerouted`), clock nets
  among them, while their cells stayed in place.
- Clock skew is 0.445 ns against release 1.3's 0.444 ns, since the tree is frozen and only its
  wires' neighbours changed. Its rise from release 1.2's
  0.283 ns comes from three SRAM clock pins on short branches and one late register branch
  (timing-01); the next base layout should balance the SRAM branches at the registers' depth.
- The flow's own ECO stages of release 1.3 read `spi_miso` at -1.04 ns, because the router's
  extraction gives each net between a pad and its bond pad about 1.6 pF that sign-off leaves out
  (timing-01). Sign-off reads the port at +2.247 ns against the specification's 40 ns budget,
  which is not kinder than the budget. The change's repair reads its timing as sign-off scales it
  (`flow/eco_parasitics.tcl`): func within 23 ps of sign-off; its readings of shift and capture stay
  about 0.12 ns off for via and trunk resistances, and the change repairs neither mode.
- Row J4 of the design review is left as a bound of the documents: while a failover's scans
  follow one another the ageing visit has no slot, and a request's error response can come up to
  512 cycles later for each scan that runs meanwhile. No run at the pins reaches that case.
- Reach of the new logic. The egress queues' sent events go ahead of the replay takes once two
  wait (row H10). Replay cases r7 and r8 reach that state on the core, and the chip run sentevents
  reaches it at the pins: with a counter on plane B's egress queue in a copy of the RTL outside the
  repository, two sent events waited for 150 cycles in 14 stretches (1 in scenario held4, 13 in
  held24), and release 1.2's RTL fails the run by the assertion `sent_release_not_lost`. In
  release 1.4 the run sweeps carries sentevents, refillsweep and fencesweep in the sign-off
  command's bench check (sweeps-03).
  Its held writes are bare headers, whose order the bench does not check, and nothing at the pins
  shows that the state was reached, so a change of the RTL's timing can move the run off it while
  it still passes. No run or case found reached four waiting sent events,
  so the rule that then starts no packet, the last guard of the six places, is not exercised
  anywhere. Replay case r3, reworked to reach row H3's fault without the H9 stall, holds its queue
  head for REQUEST_TIMEOUT + DRAIN_TIMEOUT = 204 ticks, above the 117 ticks within which the
  specification keeps exact replay order; the case is legal because no younger packet follows the
  held one to its destination, but it does not reach H3 inside that window.
- Sweeps of the mutant catches (sweeps-01 on release 1.2, sweeps-02 on release 1.3, sweeps-03 in
  the merged run sweeps): the engine's mutant 94 is caught at start slots 341 and 344 of 338 to 345,
  and plane A's slot-reader mutant 95 at offset 55 of 52 to 58, in sweeps as in the runs it
  replaced. Both catches rest on few alignments; a change that moves the ageing visit's phase needs
  the sweeps run again. The release 1.4 change did not move them.
- The Murphi models (models-02, and models-03 on release 1.3's checkout): pipeline faults 3 and 6
  are not caught at the model's size and stay out of `make model-faults`. The models were not run
  again for release 1.4, since its rule lies outside them (Protocol models, section What the models
  leave out). The pipeline model leaves out the building set and its sort, a scope that grows
  during a take, a failure after the scope has ended, the head rule and the egress queues, and
  neither model can show rows H9 and H10, which rest on the replay bench.
- Size and power. The replay engine grew from 10,677 to 14,232 cells for the two maps of failed
  paths and the request tracker by 378 cells (size-05); the chip has 51,570 cells at synthesis
  against 47,662, under the 80,000 ceiling. The workload's power rose from 63.3 to 67.8 mW and
  the clock's from 16.9 to 18.4 mW, with 539 more scan flops.
- Survivors of the mutant draws on the changed copy (run-25), the same faults as in release 1.3
  under new numbers. In control logic (4 of 20): the take of a host response whose copy has ended
  (request tracker, 97) is not reached; the first-byte flag of the slot reader (96) is 1 whenever
  the transmitter reads it; the staging-full path at byte 0 of the plane ingress (99) is not
  reached once remote requests take TIDs ahead of probes; the duplicate window's read enable held
  on (100) changes only reads that nothing uses. In the overall draw (4 of 30): bit 8 of route
  table 0's held read data is never used (15); a duplicate decision's health operation bit
  inverted (16) showed at no pin; the third refusal entry differs only with four refusals waiting
  (20); the SPI acknowledge synchronizer's second stage without reset moves the answer by at most
  one edge inside the turnaround (23). No new test was written for them in release 1.4.
- Row H1 (a take started on a member removed in the same cycle) is fixed by construction; no case
  at the pins reaches it, because only plane A's queued-flag clear comes in that phase.
- After a scope of plane F, F's ready set is empty and its members outside the scope are not kept,
  so a failure in the two refill passes after a scope starts its replay from a scan. The
  interface's 48-cycle bound holds only for a complete ready set.
- The staleset scenario binds the first replayed packet to 48 cycles from the CONTROL write; the
  testbench's check of a timed-out request's error response allows (N+2) x 256 + 64 cycles,
  tighter than the interface's N x 256 + 1,280.
- The replay bench forces the host merge's pick off to starve the host transmitter for row F14.
- The locked chip bench passes a run whose vector file is missing, with only a warning of the
  simulator (`+test=nosuchrun` ends BENCH PASS). `make bench` and `make bench-sim` fail such a run
  before it starts; the sign-off command's bench check was not tried on it.
- The failover run loses its first writes to 0x15 and 0x16 on plane A through paths that are dead
  only while those writes pass and then answer probes again, because the bench has no path that
  loses data alone. Such a path breaks the specification's rule that a path which has lost a packet
  delivers no later one, but no data packet to those destinations follows on plane A. The deadline
  of its heldcopy scenario adds 16 slots, which no document gives, for the held head's health read,
  the slot readers and the host transmitter's choice.
- The host port's model counts a cut packet followed by an illegal length as two framing errors.
- The request tracker, at about four times its estimate, is the largest unit (size-03 to size-05).
- Hold buffers: 635, release 1.3's, since the change adds none (0.58% of the cell area).
- The kit's extra DRC rules are outside the release bars at this size; run on run-25's changed
  GDS beside the release run (drc-extra-05), they passed with no marker in 2,763 s, the kit's own
  965 bond-pad markers aside.
- The unit benches and the replay bench run on release 1.3's `rtl/` in `make test`; on a copy with
  the patch applied they passed too (release-5), as did quietprobe and sweeps in the simulator.
- CI (`.ci/run`) builds in a new empty folder; a dry run in a clean clone of 22cfee0 with an empty
  HOME passed 11 of 11 steps in 16.9 min (ci-dry-09), as did one of 56f5754 in 15.5 min (ci-dry-08), with the function checks on the patched copy
  (5.9 min), the scan shift simulation (3.9 min) and the change on release 1.3's database (2.1 min)
  the longest steps. The dry run before it (ci-dry-07, 18eed50) failed the change's step, which
  read the final DEF before building it.

## Releases

A checkout of main carries no tag, so each release is named here by its tag, the commit that was
built and the commit that carries the tag.

| Release | Tag | Built from | Tagged commit | Sign-off of the build | Release run |
|---|---|---|---|---|---|
| 1.4 | `v1.4` | e78ca26 | the commit that records release-5 | run-25: SIGNOFF PASS prospero-eco, 31 passed | release-5: SIGNOFF PASS prospero-eco, 31 passed |
| 1.3 | `v1.3` | 40a445f | the commit that records release-4 | run-21: SIGNOFF PASS, 30 passed | release-4: SIGNOFF PASS, 30 passed |
| 1.2 | `v1.2` | f634c8d | the commit that records release-3 | run-19: SIGNOFF PASS, 30 passed | release-3: SIGNOFF PASS, 30 passed |
| 1.1 | `v1.1` | 9f9f48f | the commit that records release-2 | run-18: SIGNOFF PASS, 30 passed | release-2: SIGNOFF PASS, 30 passed |
| 1.0 | `v1.0` | b0b6eaf | 3b7aa74 | run-16: SIGNOFF OPEN, 29 passed, mutants open | release-1: SIGNOFF FAIL, mutants failed (control 12 of 20) |

### Release 1.4

Release 1.4 mends design review row K1: after a core reset, release 1.3's health monitor started
probe sweeps while the receive ports were still closed in the quiet period, whose answers were
discarded, so that every probed path and then both planes could fail before the ports opened. No
sweep now starts while the ports are closed, and one that falls due there starts in the first cycle
in which ready and the slot timer's lock are both set (specification, sections Health and probes
and Core reset; interface, Probes and the quiet period; rows K2 to K5 from the review of the rule).
The chip run quietprobe fails on release 1.3's RTL and passes now (quietprobe-01), and the run
sweeps merges refillsweep, fencesweep and sentevents to stay within the bench's twelve runs
(sweeps-03).

The change was made as an engineering change on release 1.3's routed database, whose RTL, flow
and sign-off configuration stay as released: `make` rebuilds release 1.3's database exactly, the
patch in `eco/` is applied to a copy and synthesized with release 1.3's script, 341 gates are
placed into the database for the 62 changed register inputs, func setup is repaired by buffers
beside weak drivers and by sizing in place, 81 clusters of spare cells are added for later
metal-only changes, and metal fill is laid again (`doc/eco.rst`, eco-01, eco-02). The `frozen`
check holds placement, pins, pin order, outline and clock tree against release 1.3's final DEF,
and the spare flip-flops are its one listed exception. The change run twice on the same database
gives the same DEF, and the rebuilt release 1.3 database equals run-21's (eco-01).

The release goes out from run-25's database, with the hand-off views of views-06 built from it,
and the layout picture and IR maps drawn from the same build.

### Release 1.3

Release 1.3 fixes the failover path at its causes, with the pins' behaviour specified in the
specification and the interface before the RTL changed. Every path failure of a plane joins the
running scope of that plane, however many came before, because the replay engine mirrors each
plane's failed paths in a map of 256 bits (row H5; rows J1 from the review of the new design). The
tracker's ageing visit goes on while an error response waits for a held copy, and a request that
times out meanwhile owes its error response, written once none of its copies is queued (rows H9,
J2, J3). Each egress queue keeps six sent events, which go ahead of the replay takes once two wait
(row H10), and a timeout counts a miss only on the planes that carried a copy (row J7). The bound
on a posted packet's wait now counts the replays of the request ahead (row H11, J6). Rows H5, H9,
H10, J1 and J7 each have a case that fails on release 1.2's RTL (replay cases r5 to r9 and r12,
r6b, and the chip's failover run, a new vector file), and rows J2 and J3 cases that fail on a
design without their fixes (r10, r11); all pass now and run in `make test`. After the release the
chip run sentevents of row H10 joined `make test`; it fails on release 1.2's RTL and passes on
release 1.3's, whose RTL it did not change. The bench also gained the
refillsweep and fencesweep runs, which sweep the alignments of two mutant catches (sweeps-01,
sweeps-02); the twelve bench runs take 29.1 s in sign-off. The engine grew to 14,232 cells
alone and the chip to 51,570 cells at synthesis (size-05), and the layout was rebuilt from the same
floorplan scripts in a 1,629 um core (pd-07, pd-08). The Murphi models follow the new design
(models-02) and pass on the release checkout (models-03), and the kit's extra DRC rules were run
on the release layout (drc-extra-04).

The release goes out from run-21's routed database, with the hand-off views of views-05 built by
`make views` from it, and the layout picture and IR maps drawn from the same build.

### Release 1.2

Release 1.2 is the replay engine's next revision, with the same behaviour at the pins and the
interface unchanged. Each plane's ready set is also its set being sent while that plane is
replayed, so the separate sending set and its copy are gone; sequence numbers are kept as issued
and compared as 11-bit differences, so no set is rewritten; and every ending event is matched by one
compare a member against the TID of the tracker's flag port, which names one TID a cycle. The
engine went from 20,511 to 10,677 cells on its own (2,201 to 1,704 registers) and the chip from
58,299 to 47,662 cells at synthesis (size-04). A review of the new engine (rows H1 to H11) found
four faults, which its fixes cover (cases r2 to r4 of the replay bench for three of them), and one
older fault left open (H5); writing those cases showed three more, left open (H9 to H11). The core shrank from 1,670 to 1,597 um at the same 52% start inside the same die, and
the flow's test-mode ECO passes now time the routed wires by the kit's extraction. Every slack
rose over release 1.1, and the workload's power fell from 68.6 to 63.3 mW (clock 18.1 to 16.9 mW).
The bench gained the refill run, and the Murphi models were run again on the new design
(models-01). The kit's extra DRC rules were run on the release layout (drc-extra-03).

The release goes out from run-19's routed database, with the hand-off views of views-04 built by
`make views` from it, and the layout picture and IR maps drawn from the same build.

### Release 1.1

Release 1.1 changes the RTL in two places, each from a test that failed on release 1.0 while the
specification was right (design review rows G2 and F1, run-17): the TID allocator serves remote
requests ahead of probes, so a staged remote write is no longer lost at the full port rate during
a probe sweep, and a parked replay waits for the new scan after a scope grows, so the replays of a
grown scope can no longer stand until their requests time out. The layout was built again from
the same floorplan and flow. The bench gained the staging run and the scenarios cut, service,
staleset, fence and turn, and a replay bench of the review rows F1, F9 and F14 runs in `make test`;
the eight bench runs take 25.5 s in sign-off (40 s allowed, 38.5 s for seven in run-16).

The release goes out from run-18's routed database. The hand-off views (views-03) were built by
`make views` from that database: the filled GDS, the netlist with its chain order, the abstract
LEF, Liberty and SPEF at three corners, and the SDC of each mode. The integration notes say how
each is made and what it leaves out.

### Release 1.0

Release 1.0 went out from run-16's database without SIGNOFF PASS: `--release` failed on the control
mutant draw (12 of 20 against 14), with every other check passing. Its views were views-02.

## RTL freeze

The RTL was frozen at commit 41b1c73. The replay pipeline was changed after it, with the port rate
as its reason (ready sets and the head rule on the surviving plane, reviewed as rows F1 to F14 of
the design review); size-02 and run-14 record what it cost in cells and floorplan. Release 1.1
changed the RTL twice more, each from a failing test (rows G2 and F1, run-17), and release 1.2
rewrote the replay engine for area with the pins' behaviour unchanged (size-04). Release 1.3
changed the failover path from failing cases of the design review (rows H5, H9, H10, J1 to J3 and
J7, size-05). Release 1.4 changes the health monitor's sweep start by a patch in `eco/` on a copy,
from the failing case of row K1, and leaves `rtl/` as release 1.3 froze it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the function checks of the sign-off command (lock, design, bench, coverage, mutants) on the
copy of the RTL with the release 1.4 patch, the reference model's tests, the unit benches, the
replay bench of review rows F1, F9, F14, H2 to H5, H9, H10, J1 to J3 and J7 (cases f1, f9, f14, r2
to r12 and r6b), the four-state power-up check of the patched copy, release 1.3's flow through
stitching with its floorplan and scan checks, equivalence of the stitched netlist with the RTL,
the early sign-off on the placed layout, the scan shift simulation, the self-tests of the
project's own checks, and the change itself on release 1.3's database with its patch check and
spare check and their bad cases, and ends with a `N passed, N failed` line.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis of the whole chip into `build/synth/` |
| `make floorplan`, `make place` | die, pads, macros, scan swap, power grid; placement, clock re-hanging by quadrant, chain stitching |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees and hold repair in every mode; routing and antennas; the ECO stage on the routed database; fill, seal ring and the merged GDS |
| `make signoff` | release 1.3's database from a clean checkout, the release 1.4 change on it, then the sign-off command with `signoff/prospero_eco.toml` and the project's own checks |
| `make signoff-base` | release 1.3's database judged alone with `signoff/prospero.toml` |
| `make eco-copy`, `make eco-synth`, `make eco-layout` | the copy of the RTL with the patches of `eco/`, its synthesis, and the change on release 1.3's database in `build/eco/flow` |
| `make eco-bench`, `make eco-verify`, `make check-spares` | the chip-pin testbench on the copy; the random-pattern comparison of the changed database with the copy's netlist; the spare cells of the final DEF |
| `make views` | hand-off views in `build/views` from the final database (or `FINAL_DIR`): filled GDS, netlist, chain order checked in the scan shift simulation, abstract LEF, SDC of each mode, and Liberty and SPEF at the slow, typical and fast corners |
| `make ir-maps` | pictures of each rail's static IR drop for both workloads in `doc/`, from sign-off's voltages (`SIGNOFF_OUT`) and the shift analysis |
| `make bench`, `make bench-sim` | the chip-pin testbench in Verilator and in the simulator |
| `make model`, `make model-faults` | the two Murphi models of the protocol and of the response pipeline (needs Debian's `rumur`) |
| `make checks` | the project's own checks of `checks/README.rst` |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from committed files.

## Tools

The project needs the `signoff` command (the sign-off of record), OpenROAD and OpenSTA, KLayout,
Verilator, Yosys, Python 3 with pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. Synthesis, layout,
simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step.

## Documents

The specification and the other documents are in `doc/` (start at `doc/index.rst`): the
specification with its floorplan and clocking, the interface as seen at the pins and registers,
the design review table, the protocol models, the timing constraints, the integration notes, and
the plan of the release 1.4 engineering change.
