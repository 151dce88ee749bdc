# Prospero-RPM

Prospero-RPM is a RapidIO redundant-path manager for spacecraft payload boards. It sits between the
payload processor (host port) and two cross-strapped switch planes (A and B), forwards every host
request to its plane or to both, returns exactly one copy of each response, filters late
duplicates, and replays unanswered requests in their original order on the surviving plane when a
plane or a path to one destination fails. The chip is built in IHP SG13G2 for a 133.3 MHz core
clock: one flat core (`rpm_core`) with 11 single-port SRAMs inside an 82-pad ring
(`prospero_chip`), SPI control on its own clock, and staggered-shift scan in 16 chains.

<img src="doc/layout.png" alt="routed chip" width="360">

The picture is the routed chip of run-19 (the picture script of `make picture`): pads and bond
pads around the die, the SRAMs on the core edges placed from the data flow, and the
TopMetal1/TopMetal2 grid over the core.

**Status: release 1.2 is the signed-off release; main carries release 1.3 in progress, not signed
off.** Release 1.2 was built from commit f634c8d: `make signoff` on a clean checkout of it (run-19)
and `signoff run signoff/prospero.toml --release` on that build (release-3) both ended

    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own checks passed on the same database. Release 1.2 stays buildable from that
commit. Main now carries the failover fixes of release 1.3 (design review rows H5, H9, H10, H11
and J1 to J7) in its specification, RTL and benches, which pass; its layout and sign-off are not yet
recorded, so the figures below are release 1.2's until release 1.3 is.

## Targets and results

Every figure below comes from run-19, a clean checkout of commit f634c8d built and judged by
`make signoff` (the sign-off command and the project's own checks), unless the row says otherwise;
release 1.1's figures (run-18, commit 9f9f48f) stand beside them. `runs/runs.csv` lists every run
with its commit, `runs/*.rst` records the decisive ones, and `runs/signoff.csv` holds the figures
that the sign-off command recorded for this layout.

| Target (specification) | Limit | Release 1.2 (run-19) | Release 1.1 (run-18) |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.23 ns uncertainty | slack >= 0 at 7.5 ns | +0.524 ns (func), +2.763 ns (shift), +1.262 ns (capture) | +0.139, +2.292, +0.896 ns |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.061 ns (func), +0.131 ns (shift), +0.131 ns (capture) | +0.028, +0.075, +0.074 ns |
| Clock insertion from the pad pin of `clk` | <= 3.5 ns | 2.085 ns slow, 0.916 ns fast (project script on sign-off's parasitics); mean arrival 2.174 ns slow in sign-off | 2.158 ns slow, 0.951 ns fast |
| Clock skew over every clock pin, SRAMs included | <= 0.6 ns | 0.283 ns slow, 0.129 ns fast | 0.402, 0.194 ns |
| Hold buffers | < 8% of cell area | 0.63% (629 buffers) | 0.16% (167 buffers) |
| Shift-group stagger, each group's latest arrival before the next group's earliest | >= 1 ns at both corners | least 1.280 ns (fast) | 1.285 ns |
| Scan chains | 16, four per group, within 5% | 16 chains of 512 to 513 flops | 543 to 544 flops |
| Static IR drop, functional workload | <= 1.6% per rail at the load (2% at 1.25 times) | VDD 0.343% (4.1 mV), VSS 0.306% at 63.3 mW, fed at the supply pads | VDD 0.381%, VSS 0.328% at 68.6 mW |
| Static IR drop, shift workload | <= 1.6% per rail at the load | VDD 0.437%, VSS 0.373% (project script) | VDD 0.494%, VSS 0.471% |
| Power, functional workload | release 1.2: below release 1.1 | 63.3 mW, clock 16.9 mW | 68.6 mW, clock 18.1 mW |
| Starting utilization | 52% | 52.0% at the floorplan (60.1% after routing) | 52.0% (59.9%) |
| Size | about 48,000 cells planned, 80,000 ceiling | 47,662 cells at synthesis, 56,980 placed, 969,263 um2 of cells | 58,299, 69,042, 1,103,464 um2 |
| Replay engine alone, for area (size-04) | release 1.2: at most 10,700 cells, fewer registers | 10,677 cells, 1,704 registers | 20,511 cells, 2,201 registers |
| Die outline | <= 5,953,600 um2 | 5,953,600 um2 (2,440 um square, core 1,597 um) | the same (core 1,670 um) |
| Sustained rate, worst port direction | <= 4.0 core cycles per byte | 4.000 | 4.000 |
| First-byte latency to an idle plane | <= 28 core cycles | 20 | 20 |
| Line and branch coverage | >= 90% | 97.7% lines, 96.4% branches | 97.9%, 96.6% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 in control | 26 of 30, 14 of 20 |
| Bench run time, all runs together (the sign-off command's budget) | 40 s | 24.4 s for nine runs | 25.5 s for eight |
| LVS | clean | 25 of 25 items passed | the same |
| DRC, the kit's main rules with density | no marker | 0 markers | 0 |
| Routing, antennas | no violation | 0 router violations, antennas pass | the same |

## Open items and weaknesses

The release bars were met at run-19. The bench has since gained the failover run, which release
1.2's RTL fails on design review rows H5 and H9 and main's RTL passes; neither `tb/pending` nor
`signoff/pending` exists. The items below are release 1.2's and are brought up to date with the
release 1.3 records.

- Design review rows still open (document Design review): H5, a fifth path failure of a plane
  whose scope already holds four destinations is queued behind that scope and can hold traffic
  until a request timeout; the replay bench's case r5 fails on it and is kept out of `make test`,
  and the bench's failover run (scenario fifth) fails on it. H9, the tracker's ageing visit stops
  while a timed-out redundant request's error response waits for its held copy, so a drain that
  would free that copy never comes (case r3 relies on it, and the failover run's scenario heldcopy
  fails on it). H10, an egress assertion failed in hand-run variants of r3 with many redundant
  takes. H11, the specification's bound on a posted packet's wait leaves out the replays of the
  request ahead of it. H9 and H10 were not tried on release 1.1's RTL, whose tracker and queues are
  the same.
- Row H1 (a take started on a member removed in the same cycle) is fixed by construction; no case
  at the pins reaches it, because only plane A's queued-flag clear comes in that phase.
- After a scope of plane F, F's ready set is empty and its members outside the scope are not kept,
  so a failure in the two refill passes after a scope starts its replay from a scan. Release 1.1
  kept them; the interface's 48-cycle bound holds only for a complete ready set, as before.
- Survivors of the mutant draws. In control logic (5 of 20): the take of a host response whose
  copy has ended (request tracker) is not reached, as in release 1.1; the sweep restart of the
  health monitor only slows the walk after a wait; the first-byte flag of the slot reader is 1
  whenever the transmitter reads it; the staging-full path at byte 0 of the plane ingress is not
  reached once remote requests take TIDs ahead of probes; the duplicate window's read enable held
  on changes only reads that nothing uses. In the overall draw (4 of 30), as in release 1.1: bit 8
  of route table 0's held read data is never used; a miss added to plane A on every refresh from
  the duplicate decision showed at no pin; the third refusal entry differs only with four refusals
  waiting; the SPI acknowledge synchronizer's second stage without reset moves the answer by at
  most one edge inside the turnaround.
- The refill run, which catches the engine's survivor (its duplicate check held off at the
  building set's three oldest places), rests on one slot alignment (reads to 0x48 from slot 397);
  other start slots from 390 to 420 do not catch it. The fence scenario of the health run rests on
  one cycle alignment too. A change earlier in either run can move it off, and the run then still
  passes: the mutant check shows it, the pins do not.
- The staleset scenario binds the first replayed packet to 48 cycles from the CONTROL write; the
  testbench's check of a timed-out request's error response allows (N+2) x 256 + 64 cycles,
  tighter than the interface's N x 256 + 1,280.
- The replay bench forces the host merge's pick off to starve the host transmitter for row F14.
- The failover run loses its first writes to 0x15 and 0x16 on plane A through paths that are dead
  only while those writes pass and then answer probes again, because the bench has no path that
  loses data alone. Such a path breaks the specification's rule that a path which has lost a packet
  delivers no later one, but no data packet to those destinations follows on plane A. The deadline
  of its heldcopy scenario adds 16 slots, which no document gives, for the held head's health read,
  the slot readers and the host transmitter's choice.
- On release 1.2's RTL a request that times out while its copy is still queued counts a miss on the
  plane of that copy, because the request tracker takes the entry's plane set, where the
  specification counts only planes that carried a copy. In the failover run's fifth scenario the
  timeout of s5, never sent, failed path 0x15 on plane B. The reference model follows the
  specification.
- The reference model does not send probes in the quiet period, where the part does; the host
  port's model counts a cut packet followed by an illegal length as two framing errors.
- The Murphi models were run again on release 1.2's design (models-01): both pass on 8 threads
  within five minutes and all 21 fault runs are caught. The pipeline model leaves out the building
  set, the scan, scope growth, the parked replay, the head rule and the multi-cycle take, so rows
  H1 to H4 rest on the replay bench alone.
- The replay engine meets its 10,700 cells by a few (10,677 against half of 21,367, which is
  10,683); any later change to it needs a new count. The request tracker, at about four times its
  estimate, is now the largest unit (size-03, size-04).
- The thinnest margins are hold in `func` at the fast corner (61 ps, into a replay bank's inputs)
  and setup in `func` at the slow corner (524 ps, from the engine's building set to a plane set).
- Hold buffers rose from 167 to 629 (0.63% of the cell area); the test modes' ECO passes, which
  now time the routed wires by the kit's extraction, inserted 289 of them (run-19).
- The kit's extra DRC rules are outside the release bars at this size; run on run-19's layout
  beside the release run (drc-extra-03), they passed with no marker in 5,018 s.
- CI (`.ci/run`) builds in a new empty folder; a dry run in a clean clone of f634c8d with an empty
  HOME passed 10 of 10 steps in 14.0 min, with the function checks (5.1 min) and the scan shift
  simulation (5.1 min) the longest steps.

## Releases

A checkout of main carries no tag, so each release is named here by its tag, the commit that was
built and the commit that carries the tag.

| Release | Tag | Built from | Tagged commit | Sign-off of the build | Release run |
|---|---|---|---|---|---|
| 1.2 | `v1.2` | f634c8d | the commit that records release-3 | run-19: SIGNOFF PASS, 30 passed | release-3: SIGNOFF PASS, 30 passed |
| 1.1 | `v1.1` | 9f9f48f | the commit that records release-2 | run-18: SIGNOFF PASS, 30 passed | release-2: SIGNOFF PASS, 30 passed |
| 1.0 | `v1.0` | b0b6eaf | 3b7aa74 | run-16: SIGNOFF OPEN, 29 passed, mutants open | release-1: SIGNOFF FAIL, mutants failed (control 12 of 20) |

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
rewrote the replay engine for area with the pins' behaviour unchanged (size-04).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the function checks of the sign-off command (lock, design, bench, coverage, mutants), the
reference model's tests, the unit benches, the replay bench of review rows F1, F9, F14 and H2 to H4, the
four-state power-up check, the flow through stitching with its floorplan and scan checks,
equivalence of the stitched netlist with the RTL, the early sign-off on the placed layout, the scan
shift simulation, and the self-tests of the project's own checks, and ends with a
`N passed, N failed` line.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis of the whole chip into `build/synth/` |
| `make floorplan`, `make place` | die, pads, macros, scan swap, power grid; placement, clock re-hanging by quadrant, chain stitching |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees and hold repair in every mode; routing and antennas; the ECO stage on the routed database; fill, seal ring and the merged GDS |
| `make signoff` | the whole chip from a clean checkout to GDS, then the sign-off command and the project's own checks |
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
the design review table, the protocol models, the timing constraints and the integration notes.
