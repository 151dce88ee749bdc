# Prospero-RPM

Prospero-RPM is a RapidIO redundant-path manager for spacecraft payload boards. It sits between the
payload processor (host port) and two cross-strapped switch planes (A and B), forwards every host
request to its plane or to both, returns exactly one copy of each response, filters late
duplicates, and replays unanswered requests in their original order on the surviving plane when a
plane or a path to one destination fails. The chip is built in IHP SG13G2 for a 133.3 MHz core
clock: one flat core (`rpm_core`) with 11 single-port SRAMs inside an 82-pad ring
(`prospero_chip`), SPI control on its own clock, and staggered-shift scan in 16 chains.

<img src="doc/layout.png" alt="routed chip" width="360">

The picture is the routed chip of run-16 (`make picture`): pads and bond pads around the die, the
SRAMs on the core edges placed from the data flow, and the TopMetal1/TopMetal2 grid over the core.

**Status: not signed off.** The sign-off of the release build (run-16) ended `SIGNOFF OPEN prospero (not signed off): 29 passed; open: mutants`. Every check passed but the mutant check, whose control draw stands at 12 of 20 against 14; `signoff/pending` gives each survivor and the test tried for it.

## Targets and results

Every figure below comes from run-16, a clean checkout of commit b0b6eaf built and judged by
`make signoff` (the sign-off command and the project's own checks), unless the row says otherwise.
`runs/runs.csv` lists every run with its commit, `runs/*.rst` records the decisive ones, and
`runs/signoff.csv` holds the figures that the sign-off command recorded for this layout.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.23 ns uncertainty | slack >= 0 at 7.5 ns | +0.352 ns (func), +2.127 ns (shift), +1.768 ns (capture) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.016 ns (func), +0.062 ns (shift), +0.062 ns (capture) |
| Clock insertion from the pad pin of `clk` | <= 3.5 ns | 2.223 ns slow, 0.996 ns fast (project script on sign-off's parasitics); mean arrival 2.283 ns slow in sign-off |
| Clock skew over every clock pin, SRAMs included | <= 0.6 ns | 0.427 ns slow, 0.205 ns fast |
| Hold buffers | < 8% of cell area | 0.36% (349 buffers) |
| Shift-group stagger, each group's latest arrival before the next group's earliest | >= 1 ns at both corners | least 1.242 ns (fast) |
| Scan chains | 16, four per group, within 5% | 16 chains of 543 to 544 flops |
| Static IR drop, functional workload | <= 1.6% per rail at the load (2% at 1.25 times) | 0.34% (4.1 mV) at 67.6 mW, fed at the supply pads |
| Static IR drop, shift workload | <= 1.6% per rail at the load | VDD 0.592%, VSS 0.441% (project script) |
| Starting utilization | 52% | 52.0% at the floorplan (59.9% after routing) |
| Size | about 40,000 cells planned, 80,000 ceiling | 58,412 cells at synthesis (above the plan, within the ceiling), 68,744 placed |
| Die outline | <= 5,953,600 um2 | 5,953,600 um2 (2,440 um square) |
| Sustained rate, worst port direction | <= 4.0 core cycles per byte | 4.000 |
| First-byte latency to an idle plane | <= 28 core cycles | 20 |
| Line and branch coverage | >= 90% | 97.7% lines, 96.3% branches |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 12 of 20 in control, **open** |
| LVS | clean | 25 of 25 items passed |
| DRC, the kit's main rules with density | no marker | 0 markers |
| Routing, antennas | no violation | 0 router violations, antennas pass |

## Open items

- Mutants in control logic: 12 of 20 against 14, after three rounds of added tests. The survivors
  are listed with the tests tried in `signoff/pending`; two of them (a member of the set being sent
  that stays after its answer, and the end event held at 0) are new with the ready sets, and the
  take's own checks hide both at the pins.
- Size: the ready sets took the replay engine from 3,717 to 21,367 cells and the chip to 58,412,
  above the corrected plan of about 40,000 and within the 80,000 ceiling (size-02). The core was
  sized again from the netlist for 52% (run-14).
- The kit's extra DRC rules are outside the release bars at this size; run once on the release
  layout as a run of its own (drc-extra-02), they passed with no marker.
- Weaknesses seen and left: hold in `func` at the fast corner has 16 ps of margin; the bench's
  seven runs take 37 to 41 s of sign-off's 40 s budget, depending on the machine's load; the
  ordering run's `sending` scenario fails plane A after its host responses have left, so it does
  not reach the cut it was written for (the `cutcopy` scenario does), and the message model needs
  8 threads to finish within 5 minutes.
- Review row F1 fails in the replay bench (`tests/replay`, case f1): when plane A fails by command
  while a path scope of A holds a replay, the held replay is taken back and offered again before
  the grown scope's scan has found the older entry, so the scopes end only when the waiting
  requests time out. Rows F9 and F14 pass there.
- CI (`.ci/run`) builds in a new empty folder; a dry run in a clean clone with an empty HOME passed
  9 of 9 steps in 16.3 min at 3af8612.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its build is that of commit b0b6eaf, from which it
differs only in documents and run records. From a clean checkout of b0b6eaf, `make signoff` gave
run-16, and `signoff run signoff/prospero.toml --release` on that build (release-1) ended:

    SIGNOFF FAIL prospero (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release is not signed off. It goes out from run-16's routed database with one open row:

| Open row | Figure | Cause |
|---|---|---|
| `prospero:mutants` | 26 of 30 caught (bar 26, met); 12 of 20 in control logic (bar 14) | eight control survivors that no test at the pins was found to reach; `signoff/pending` gives each with the test tried |

The hand-off views (views-02) were built by `make views` from that database: the filled GDS, the
netlist with its chain order, the abstract LEF, Liberty and SPEF at three corners, and the SDC of
each mode. The integration notes say how each is made and what it leaves out.

## RTL freeze

The RTL was frozen at commit 41b1c73. The replay pipeline was changed after it, with the port rate
as its reason (ready sets and the head rule on the surviving plane, reviewed as rows F1 to F14 of
the design review); size-02 and run-14 record what it cost in cells and floorplan.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the function checks of the sign-off command (lock, design, bench, coverage, mutants), the
reference model's tests, the unit benches, the four-state power-up check, the flow through
stitching with its floorplan and scan checks, equivalence of the stitched netlist with the RTL, the
early sign-off on the placed layout, the scan shift simulation, and the self-tests of the project's
own checks, and ends with a `N passed, N failed` line.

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
