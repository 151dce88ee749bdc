# Prospero-RPM

Prospero-RPM is a RapidIO redundant-path manager for spacecraft payload boards. It sits between the
payload processor (host port) and two cross-strapped switch planes (A and B), forwards every host
request to its plane or to both, returns exactly one copy of each response, filters late
duplicates, and replays unanswered requests in their original order on the surviving plane when a
plane or a path to one destination fails. The chip is built in IHP SG13G2 for a 133.3 MHz core
clock: one flat core (`rpm_core`) with 11 single-port SRAMs inside an 82-pad ring
(`prospero_chip`), SPI control on its own clock, and staggered-shift scan in 16 chains.

<img src="doc/layout.png" alt="routed chip" width="360">

The picture is the routed chip of run-18 (`make picture`): pads and bond pads around the die, the
SRAMs on the core edges placed from the data flow, and the TopMetal1/TopMetal2 grid over the core.

**Status: release 1.1 is the signed-off release, built from commit 9f9f48f; main is not signed
off.** Main carries release 1.2 in progress: a replay engine of about half the cells (each plane's
ready set sent in place, sequence numbers compared as differences, one end-event compare per
member), with its layout not yet signed off. For release 1.1, `make signoff` on a clean checkout of
9f9f48f (run-18) and `signoff run signoff/prospero.toml --release` on that build (release-2) both
ended

    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own checks passed on the same database. Release 1.1 stays buildable from its
commit (tag `v1.1`).

## Targets and results

Every figure below comes from run-18, a clean checkout of commit 9f9f48f built and judged by
`make signoff` (the sign-off command and the project's own checks), unless the row says otherwise.
`runs/runs.csv` lists every run with its commit, `runs/*.rst` records the decisive ones, and
`runs/signoff.csv` holds the figures that the sign-off command recorded for this layout.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.23 ns uncertainty | slack >= 0 at 7.5 ns | +0.139 ns (func), +2.292 ns (shift), +0.896 ns (capture) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.028 ns (func), +0.075 ns (shift), +0.074 ns (capture) |
| Clock insertion from the pad pin of `clk` | <= 3.5 ns | 2.158 ns slow, 0.951 ns fast (project script on sign-off's parasitics); mean arrival 2.230 ns slow in sign-off |
| Clock skew over every clock pin, SRAMs included | <= 0.6 ns | 0.402 ns slow, 0.194 ns fast |
| Hold buffers | < 8% of cell area | 0.16% (167 buffers) |
| Shift-group stagger, each group's latest arrival before the next group's earliest | >= 1 ns at both corners | least 1.285 ns (fast) |
| Scan chains | 16, four per group, within 5% | 16 chains of 543 to 544 flops |
| Static IR drop, functional workload | <= 1.6% per rail at the load (2% at 1.25 times) | VDD 0.381% (4.6 mV), VSS 0.328% at 68.6 mW, fed at the supply pads |
| Static IR drop, shift workload | <= 1.6% per rail at the load | VDD 0.494%, VSS 0.471% (project script) |
| Starting utilization | 52% | 52.0% at the floorplan (59.9% after routing) |
| Size | about 58,000 cells planned, 80,000 ceiling | 58,299 cells at synthesis, 69,042 placed |
| Die outline | <= 5,953,600 um2 | 5,953,600 um2 (2,440 um square) |
| Sustained rate, worst port direction | <= 4.0 core cycles per byte | 4.000 |
| First-byte latency to an idle plane | <= 28 core cycles | 20 |
| Line and branch coverage | >= 90% | 97.9% lines, 96.6% branches |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 in control |
| Bench run time, all runs together (the sign-off command's budget) | 40 s | 25.5 s for eight runs |
| LVS | clean | 25 of 25 items passed |
| DRC, the kit's main rules with density | no marker | 0 markers |
| Routing, antennas | no violation | 0 router violations, antennas pass |

## Open items and weaknesses

The release bars are met, and `signoff/pending` is gone. What is listed below was seen and left.

- Survivors of the mutant draws, each tried with a test at the pins. In control logic (6 of 20):
  a member of the set being sent that stays after its answer or end (replay engine) never ends
  below the head of that set, because a member that ends in the set's load cycle is kept and the
  ageing visit times out the next member only once takes have brought it to the head; a sweep over
  144 failure slots of the ordering run's staleset alignment showed it only while takes waited for
  plane B, where the specification does not bound a replay's pace. A take of a host response whose
  copy has ended (request tracker) is not reached: the ordering run's sending scenario fails plane
  A at each core cycle around the read of the last data byte, and the member leaves the ready set
  within two cycles of that read and is freed before the scope's first take. The sweep restart of
  the health monitor only slows the walk after a wait, whose speed the specification leaves free.
  The first-byte flag of the slot reader is 1 whenever the transmitter reads it. The staging-full
  path at byte 0 of the plane ingress is no longer reached once remote requests take TIDs ahead of
  probes (staging run), and short packets hold no staging buffer (errors run, cut). The duplicate
  window's read enable held on changes only reads that nothing uses. In the overall draw (4 of 30):
  bit 8 of route table 0's held read data is never used; a miss added to plane A on every refresh
  from the duplicate decision showed at no pin, for a reason not found; the third refusal entry
  differs only with four refusals waiting, and at most three wait; the SPI acknowledge
  synchronizer's second stage without reset moves the answer by at most one edge inside the
  turnaround (resets run, turn).
- The fence scenario of the health run, which catches the fence of a probe loaded in the cycle of
  a failover, rests on one cycle alignment (a 0x14 latency of 51 slots and the scenario's start).
  A change earlier in the health run can move it off that cycle, and the run then still passes:
  the mutant check shows it, the pins do not.
- The staleset scenario binds the first replayed packet to 48 cycles from the CONTROL write, a
  bound added to the specification from the RTL's 32 cycles; the testbench's check of a timed-out
  request's error response allows (N+2) x 256 + 64 cycles, tighter than the interface's
  N x 256 + 1,280, and a variant with REQUEST_TIMEOUT 2 was seen to trip it while the RTL met the
  interface.
- The replay bench forces the host merge's pick off to starve the host transmitter for row F14,
  since refused reads alone let the error response out after 28 refusals.
- The reference model does not send probes in the quiet period, where the part does; the bench
  enables probes only once the ports are open, and the integration notes' bring-up keeps probes
  off until the part is ready. The host port's model counts a cut packet followed by an illegal
  length as two framing errors, and no run sends either case to the host.
- The message and pipeline Murphi models were not rerun after the parked-replay fix; the message
  model needs 8 threads to finish within 5 minutes, and the pipeline model is cut to 4 allocations.
- The thinnest margins are hold in `func` at the fast corner (28 ps) and setup in `func` at the
  slow corner (139 ps, from the replay engine's building set to its sending set).
- Size: the ready sets took the replay engine from 3,717 to 21,367 cells, so the plan is now about
  58,000 cells (specification, section Units and pipeline), within the unchanged 80,000 ceiling.
- The kit's extra DRC rules are outside the release bars at this size; run once on run-16's layout
  (drc-extra-02) they passed with no marker, and they were not run on run-18's.
- CI (`.ci/run`) builds in a new empty folder; a dry run in a clean clone of 269d2b5 with an empty
  HOME passed 10 of 10 steps in 20.8 min, a little over the 20 minutes that CI aims at, with the
  scan shift simulation (8 min) the longest step after the function checks (7.5 min).

## Releases

A checkout of main carries no tag, so each release is named here by its tag, the commit that was
built and the commit that carries the tag.

| Release | Tag | Built from | Tagged commit | Sign-off of the build | Release run |
|---|---|---|---|---|---|
| 1.1 | `v1.1` | 9f9f48f | the commit that records release-2 | run-18: SIGNOFF PASS, 30 passed | release-2: SIGNOFF PASS, 30 passed |
| 1.0 | `v1.0` | b0b6eaf | 3b7aa74 | run-16: SIGNOFF OPEN, 29 passed, mutants open | release-1: SIGNOFF FAIL, mutants failed (control 12 of 20) |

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
changed the RTL twice more, each from a failing test (rows G2 and F1, run-17).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the function checks of the sign-off command (lock, design, bench, coverage, mutants), the
reference model's tests, the unit benches, the replay bench of review rows F1, F9 and F14, the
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
