# Prospero-RPM

Prospero-RPM is a RapidIO redundant-path manager for spacecraft payload boards. It sits between the
payload processor (host port) and two cross-strapped switch planes (A and B), forwards every host
request to its plane or to both, returns exactly one copy of each response, filters late
duplicates, and replays unanswered requests in their original order on the surviving plane when a
plane or a path to one destination fails. The chip is built in IHP SG13G2 for a 133.3 MHz core
clock: one flat core (`rpm_core`) with 11 single-port SRAMs inside an 82-pad ring
(`prospero_chip`), SPI control on its own clock, and staggered-shift scan in 16 chains.

<img src="doc/layout.png" alt="routed chip" width="360">

The picture is the routed chip of run-12 (`make picture`): pads and bond pads around the die, the
SRAMs on the core edges placed from the data flow, and the TopMetal1/TopMetal2 grid over the core.

**Status: not signed off.** No run has yet given SIGNOFF PASS. The open items are listed in
`signoff/pending` and summarized below.

## Targets and results

Figures come from the run named beside them; `runs/runs.csv` lists every run with its commit, and
`runs/*.rst` records the decisive ones. run-09 is the last complete sign-off run (all three modes,
slow, typical and fast corners, decks included); run-10 to run-13 are partial runs on later layouts, and run-13's layout is the final one.

| Target (specification) | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.23 ns uncertainty | slack >= 0 at 7.5 ns | +0.628 ns (func), +1.175 ns (shift), +1.026 ns (capture) | run-09 (8f4c3c3) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.034 ns (func), +0.108 ns (shift), +0.067 ns (capture) | run-09 (8f4c3c3) |
| Setup at placement | WNS >= -0.375 ns | -0.187 ns after detailed placement | run-08 (809071c) |
| Clock insertion from the `clk` pad | <= 3.5 ns | 2.415 ns at slow on sign-off's parasitics; 4.227 ns by the project script's own extraction, which adds about 1.9 ns before the pad, **open** | run-13 (cda921d) |
| Clock skew over every clock pin, SRAMs included | <= 0.6 ns | 0.459 ns slow, 0.190 ns fast | run-13 (cda921d) |
| Hold buffers | < 8% of cell area | 0.31% (222 buffers) | run-13 (cda921d) |
| Shift-group stagger, each group's latest arrival before the next group's earliest | >= 1 ns at both corners | least 1.304 ns (fast) | run-13 (cda921d) |
| Scan chains | 16, four per group, within 5% | 16 chains of 395 to 396 flops | run-04 (a0262bb) |
| Static IR drop, functional workload | <= 1.6% per rail at the load | 0.29% (sign-off, fed at the supply pads, 53.5 mW) | run-09 (8f4c3c3) |
| Static IR drop, shift workload | <= 1.6% per rail at the load | VDD 0.548%, VSS 0.390% (project script) | run-13 (cda921d) |
| Starting utilization | 52% | 51.9% at the floorplan (59.1% after routing) | run-08, run-09 |
| Size | about 40,000 cells planned, 80,000 ceiling | 40,323 cells with `N_REPLAY_DESC` = 16 | size-01 (41b1c73) |
| Sustained rate, worst port direction | <= 4.0 core cycles per byte | 4.085, **missed** | bench workload (95f85ff) |
| First-byte latency to an idle plane | <= 28 core cycles | 20 | bench workload (95f85ff) |
| Line and branch coverage | >= 90% | 98.4% lines, 97.2% branches | sign-off coverage (dbeb8ac) |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, **missed**; 14 of 20 in control | sign-off mutants (dbeb8ac) |
| LVS | clean | 25 of 25 items passed | run-09 (8f4c3c3) |
| DRC | no marker | the kit's main rules pass with density (965 bond-pad markers inside the kit's pad cells are noted by the command, not counted); the extra rules were not run | run-13 (cda921d) |
| Routing, antennas | no violation | 0 router violations, antennas pass | run-09 (8f4c3c3) |

## Open items

- No complete sign-off run has been made on the final layout of run-13: its decks, slack, limits and
  routing pass in a partial run, and the fixes for the gate-level and rtl checks of run-09 were each
  confirmed by partial runs only.
- The rate figure misses by 0.085 cycles per byte: plane B idles 29 slots while the first replay set
  is found after a failover, and 30 slots while its queue head waits for the last replayed answers.
- Five mutants of the overall draw survive, one more than its bar allows, while the control draw
  meets its bar; `signoff/pending` gives the test tried for each survivor and why it cannot reach it.
- The gate-level resets run passes on the synthesized and on a routed netlist in a partial sign-off,
  now that the bench leaves test mode through a core reset as the specification requires; the next
  complete run judges it on the layout of record.
- Clock insertion is within its limit on sign-off's parasitics and over it on the project script's
  own extraction of the `clk` pad net; the two disagree on the load of the bond pad.
- The shift-mode port skew of the sign-off command counts the four staggered groups against one
  mean, and stands as a fault of the command; the stagger script and shift-mode slack cover it.
- `runs/signoff.csv` holds the figures that the partial run of run-13 recorded.

## RTL freeze

The RTL is frozen at commit 41b1c73. Later RTL changes need a reason from a report, a review or a
failing test, and are recorded in `runs/`.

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
