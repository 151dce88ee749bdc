# Prospero-RPM

Prospero-RPM is a RapidIO redundant-path manager for spacecraft payload boards. It sits between the
payload processor (host port) and two cross-strapped switch planes (A and B), forwards every host
request to its plane or to both, returns exactly one copy of each response, filters late
duplicates, and replays unanswered requests in their original order on the surviving plane when a
plane or a path to one destination fails. The chip is built in IHP SG13G2 for a 133.3 MHz core
clock: one flat core (`rpm_core`) with 11 single-port SRAMs inside an 82-pad ring
(`prospero_chip`), SPI control on its own clock, and staggered-shift scan in 16 chains.

<img src="doc/layout.png" alt="routed chip" width="360">

The picture is the routed chip of run-35 on main (the picture script of `make picture` on the
routed DEF before fill): pads and bond pads around the die, the SRAMs on the core edges placed from
the data flow, and the TopMetal1/TopMetal2 grid over the core.

**Status: release 1.5 (built from d2bf286) is the signed-off release, but its GDS breaks the kit's
TopVia2 and pad rules at its supply pads, which the sign-off command does not see (drc-cut-02).
Release 1.10 on main is not signed off.** It holds the mends of releases 1.7 to 1.9 (defects-01 to
defects-03, design review rows M10, M11 and T1 to T7) and one more of the ordering rule
(defects-04): a set of a destination in which a request ended unsent no longer hands over at once
when an answer ends it, since a posted packet sent after the answered request could still be on its
way, so a request that a swap moves to the other plane no longer overtakes an earlier write. Its
new layout drives each clock tree's sink clusters with size-4 buffers, which keeps the workload
power under its goal (clock-09). `make signoff` on a clean clone of 9ae5e4b (run-35) ended

    SIGNOFF OPEN prospero (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

with every own check passed, the cut-window DRC of the kit's main and extra rules around its pads,
bond pads and SRAMs among them. The one open item in `signoff/pending` is the cell area, 1,076,032
um2 against the goal of 1,050,000 um2. Every function, timing, power, clock and layout check passes,
and the power (45.91 mW over the saturated window at the slow corner), setup (+0.677 ns) and hold
(+0.139 ns) goals are met.

## Targets and results

Every figure below comes from run-35, a clean clone of main (9ae5e4b) built and judged by `make
signoff` (the sign-off command and the project's own checks), unless the row says otherwise;
release 1.5's figures (run-26, commit d2bf286) stand beside them. Release 1.5's power and
functional IR drop were taken over the whole workload run at the typical corner. `runs/runs.csv`
lists every run with its commit, `runs/*.rst` records the decisive ones, and `runs/signoff.csv`
holds the figures that the sign-off command recorded for each configuration.

| Target (specification) | Limit | Main (run-35) | Release 1.5 (run-26) |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.23 ns uncertainty | slack >= 0 at 7.5 ns; goal +0.640 ns | +0.677 ns (func), +3.169 ns (shift), +1.397 ns (capture) | +0.653, +2.956, +1.406 ns |
| Hold at fast, 50 ps uncertainty | slack >= 0; goal +0.134 ns | +0.143 ns (func), +0.139 ns (shift), +0.139 ns (capture) | +0.147, +0.147, +0.147 ns |
| Change of `scan_en` at its pins (scan flops, gates, switch latches) | slack >= 0 in shift and capture | all 9,379 timed; setup +4.522 ns, hold +3.685 ns in shift at slow (scan-enable check) | not timed |
| Clock insertion from the pad pin of `clk` | <= 3.5 ns | 2.233 ns slow, 1.000 ns fast | 2.411, 1.071 ns |
| Clock skew over every register and SRAM clock pin | <= 0.6 ns | 0.333 ns slow, 0.180 ns fast | 0.299, 0.172 ns |
| Hold buffers | < 8% of cell area | 0.72% (750 buffers) | 1.75% (2,261) |
| Shift-group stagger | >= 1 ns at both corners | least 1.256 ns (fast) | 1.235 ns |
| Scan chains | 16, four per group, within 5% | 16 chains of 552 to 553 flops, stitched by gate | 545 to 546 |
| Starting utilization | 52% | 52.0% of a core of 1,715.04 x 1,716.12 um, with every flop at its scan twin's area (the floorplan check) | 52% before the scan swap, about 57% after it |
| Static IR drop, functional, saturated window at the slow corner | <= 1.6% per rail at the load | VDD 0.296%, VSS 0.258% | VDD 0.271%, VSS 0.285% (whole run, typical) |
| Static IR drop, shift workload, every gate open | <= 1.6% per rail at the load | VDD 0.586%, VSS 0.420% | VDD 0.614%, VSS 0.630% |
| Power, functional workload | goal <= 47.0 mW over the saturated window at slow | 45.91 mW over the window at slow, clock 12.14 mW (the whole run was not measured on this layout; 38.03 mW on release 1.7's, power-04) | 48.66 mW (whole run, typical) |
| Size | about 50,000 cells planned, 80,000 ceiling | 51,970 cells at synthesis, 64,069 placed | 50,252, 63,706 |
| Standard-cell area | goal <= 1,050,000 um2 | 1,076,032 um2 | 1,094,268 um2 |
| Spare cells, placed by the base flow | 1% to 2% of placed cells | 78 clusters, 858 spares (1.36%) and 156 tie cells | 89, 979 (1.57%) |
| Die outline | <= 5,953,600 um2 | 5,953,600 um2 (2,440 um square) | the same |
| Sustained rate, worst port direction | <= 4.0 core cycles per byte | 4.000 | 4.000 |
| First-byte latency to an idle plane | <= 28 core cycles | 20 | 20 |
| Chip-pin testbench | every run passes | 12 of 12 | 12 of 12 |
| Line and branch coverage | >= 90% | 96.14%, 94.87% | 97.88%, 96.61% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | 28 of 30, 16 of 20 |
| Equivalence, LVS, DRC (main rules with density), routing, antennas; the kit's main and extra DRC rules around its pads, bond pads and SRAMs | proved, clean | all pass; cut-window DRC passes in 42 windows; the kit's extra rules over the whole die pass (drc-extra-09) | sign-off's checks pass; the GDS breaks TV2.a, TV2.b, Pad.gR and Pad.kR at its supply pads (drc-cut-02) |

## Open items and weaknesses

`signoff/pending` holds the row that run-35 leaves open. What falls short of the release's own
aims, is left open, or rests on less than a full check, is listed here.

- Cell area is 1,076,032 um2 against the goal of 1,050,000 um2. The mends take the netlist from 50,190
  to 51,970 cells at synthesis. Ten layout trials on release 1.8's netlist (size-06) came no nearer
  than 1,067,965 um2, and that one lost the setup goal; thinning the spares (1.36% against a floor
  of 1%) was not tried.
- Setup meets its goal of +0.640 ns by 37 ps and hold its goal of +0.134 ns by 5 ps. Layouts of one
  netlist move setup by about 0.2 ns: a root buffer for `scan_en` put in before detailed placement
  gave +0.472 ns, so it goes in on the routed database instead (defects-03).
- The tree builder's own choice of buffer size for the sink clusters moved the clock network's
  power by 1.5 mW between two netlists that differ by 64 cells (clock-09); the flow now names a
  size-4 buffer. The flow's last setup pass reports its timing on placement estimates, which read
  +0.514 ns where sign-off read +0.693 ns on the same trial layout; the stage's figure before its
  repair is taken on extraction and is the one to read.
- The scan shift simulation failed once in a local `make test` on this netlist (10,163 wrong bits
  in six chains) and passed when run again on the same database, in the layout build of the same
  files, in run-35 and in the CI dry run ci-dry-20; the cause was not found.
- A set of the ordering rule in which a request ended unsent is marked and ends as one that ended
  unanswered, even when a later request of the set was answered and so showed the packets ahead of
  it; such a move waits the bound of DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks where it need not.
  A request of a pending set that ends unsent sets bit 31 for the set once it becomes current, with
  the same cost (specification, Ordering; defects-04).
- The mark beside a pending set is kept as 64 + the current count, which rests on the count being at
  most 64 when the set starts pending: the host ingress holds the next lookup while a refused
  packet's count is taken back. An assertion in the RTL checks it in every simulation with
  assertions on; it was not proved. Its bad case (`tests/cases/health_mark_bound.sh`, a bounded
  model check of the health monitor alone with free inputs) fails it as it must, and is run by hand,
  not in CI. A marked set of 64 packets keeps the next packet on its planes,
  where it finds no free TID; no case reaches that.
- Cases answer_after_unsent, answer_after_unsent_late and answer_after_unsent_pending run in the
  replay bench on `rpm_core`, whose plane models answer within 80 cycles: the 9,000-cycle transit of plane A is
  applied to the departure times at the pins, and plane A's late answer is held back by the case.
  No chip-pin run of the locked testbench reaches the mark; the generated vectors are unchanged.
- The drain of a timed-out request counts as its arrival only when the tracker entry's copy count is
  not zero; that the count holds only sent copies was not checked. A timed-out request whose late
  copies came back before the ageing visit marked it spent still ends without the arrival, and its
  hand-over then waits the bound of DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks. No packet is
  misordered by it.
- The reference model hands a destination over as soon as its count ends, without the bound after
  an unanswered or marked end, and neither it nor the message model has the replay's building set,
  its overflow or the parked place. The reference model keeps the mark of a request that ended
  unsent; the message model, whose only posted packet is the first write, has no such set. The
  generated vectors are unchanged.
- No case reaches the second form of release 1.7's circular wait (a posted packet queued behind the
  surviving head holding the destination's count at a later failover), and no random stream was
  run. Of the forms found by reading, the building set's overflow, the timed-out request on the
  failed plane alone and the scope growth with both places full are shown by cases and mended; the
  scope growth during a take with the mailbox empty is mended by reading and not reached at the pins
  (defects-03). The timed-out copy on the failed plane alone is shown with the other plane failed
  by command, not by a path failure. The new take rule lets fewer takes overlap while the surviving
  queue holds older traffic; the workload run still gives 4.000 cycles a byte.
- Counter 0x19 counts a replayed packet when the surviving plane's queue takes it, so a replay that
  the surviving plane then drops or cuts at its own failure is still counted.
- Plane A's sweep probes destinations routed to plane B alone; the specification does not say
  whether it should.
- A restore of a plane that is in service, written to clear failed paths, leaves the plane in
  service during its restore sweep, so a path that fails ahead of the sweep's pointer is still
  cleared (specification, Path and plane failure; design review row T4).
- The host ingress keeps two packet ends for the tracker and holds the next lookup while the second
  waits. Case ingress_end_kept shows ends waiting among replay takes, but no case fills the second
  place or holds a lookup, and the hold behind a count being taken back was argued, not run. A host
  that cuts every packet short after its first bytes could take most of the tracker's event slots
  from replay takes while it lasts; no case shows it (defects-03).
- The reference model still leaves a waiting probe due after its path fails, because its fix would
  change the locked vectors of the failover, health and ordering runs.
- No replay case reaches a cancel that lands on a copy's last-byte take, because the replay bench
  runs with the memory phase equal to the port phase (defects-01).
- The message model reaches rows M10 and M11 but not T2, T3 and T5, which need plane sets beyond a
  failover and cancels of failed-plane copies after it (document Protocol models).
- The skew aim of 0.30 ns set for release 1.6 is not pursued: the leaf corrections aim at a spread
  of 0.20 ns, which keeps the power and setup goals (clock-07).
- The flow's own timer cannot judge clock slew against the sign-off command's figure (0.062 ns
  against 151 ps on the same pin), so gate buffers are sized up by routed leaf wire length (clock-07).
- The sign-off command's bench check noted 44 s for the twelve runs in run-26 and 49 s in
  release-6, over its advice of 40 s, against 19.5 s in run-25. Both ran beside other builds; the
  same check alone on the quiet machine (bench-quiet, on run-26's build) gave no note, so the runs
  took under 40 s, and `make bench` takes 21 s for them. Its exact time was not printed.
- Each gated unit was proved equal to its release 1.4 RTL by the equivalence checker with its
  registers free (`mode: replace`), not paired by name, which the checker refused beside the gates.
  The engine, counter and host-merge jobs take `race: hold` (the reset's release meets recovery,
  which sign-off times), and the tracker's job `control_rule: off` (no glitch search on clocks and
  resets). The jobs are described in gating-01 and run as `make gating-equiv`, outside CI.
- In capture the gates follow their enables, so a pattern generator must model them; the scan
  shift simulation covers shift only, where every gate is open (integration notes, Test procedure).
- Survivors of the mutant draw (run-35): 24 over all modules (29 of 30) and 93, 95, 98, 99,
  101 and 102 in control logic (14 of 20, the limit). None was answered with a better test in this
  release. The replay cases run in `make test`, not in the sign-off command's bench, whose vector
  files are locked, so they do not count there.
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
- Sweeps of the mutant catches (sweeps-01 to sweeps-03): the engine's mutant 94 is caught at start
  slots 341 and 344 of 338 to 345, and plane A's slot-reader mutant 95 at offset 55 of 52 to 58.
  Both catches rest on few alignments; release 1.5 keeps every register's value in every cycle, so
  the run sweeps still catches them (run-26's draws hold neither as a survivor).
- The Murphi models: pipeline faults 3 and 6 are not caught at the model's size and stay out of
  `make model-faults`. Release 1.7's models passed `make model` and `make model-faults` with 4
  threads, the pipeline model in 289 s against the limit of 300 s, and once over it while
  testbenches ran beside it (document Protocol models).
- The sign-off command's DRC takes the kit's pads, bond pads and SRAMs as black boxes, so it passed
  every GDS so far although the grid's TopVia2 arrays over the supply pads' own cuts broke TV2.a,
  TV2.b, Pad.gR and Pad.kR there: 24,370 markers on release 1.9's first GDS (drc-cut-00) and the same
  at the one pad run on release 1.5's (drc-cut-02). Release 1.5's GDS, the signed-off one, was not
  redrawn, and the GDS of earlier releases was not run. The project's cut-window DRC (`make
  drc-cut`, project checks) stands in for what the command leaves out there; it passes on run-34's
  and run-35's GDS. It leaves out density, any marker of the design's shapes that falls at the same place and
  under the same rule as one that the kit's cells raise alone, and the kit's extra rules away from
  the kit's cells, which are outside the release bars at this size; over the whole die, with the
  kit's cells as black boxes, they passed on run-34's GDS in 3,076 s (drc-extra-08) and on run-35's
  (drc-extra-09), the kit's own 965 bond-pad markers aside, and were not run on release 1.8's or
  run-33's. The cut-window DRC takes about an hour on six jobs, so `make signoff` ran 73 min in
  run-35 and 69 min in run-34 against 40 min in run-33.
- CI (`.ci/run`) builds in a new empty folder and runs its steps in three lanes side by side; the
  replay bench is built without C++ optimization (2 min against 19 min) and runs its cases four at
  a time, and the cut-window DRC's bad case runs on the engineering-change flow's GDS. A dry run in
  a clean clone of 9ae5e4b under `env -i` with an empty HOME, beside run-35's sign-off, passed 12 of
  12 steps in 15 min 12 s (ci-dry-20); ci-dry-19 took 11 min 8 s on release 1.9 beside a DRC run. CI's own
  runner was not timed on this layout.

## Releases

A checkout of main carries no tag, so each release is named here by its tag, the commit that was
built and the commit that carries the tag.

| Release | Tag | Built from | Tagged commit | Sign-off of the build | Release run |
|---|---|---|---|---|---|
| 1.10 | none, not signed off | 9ae5e4b | none | run-35: SIGNOFF OPEN, 29 passed; the cell area goal open | none |
| 1.9 | none, not signed off | 9d3af0b; again from 32a2e70 with the grid fix | none | run-33 and run-34: SIGNOFF OPEN, 29 passed; the cell area goal open | none |
| 1.8 | none, not signed off | 243c69f | none | run-32: SIGNOFF OPEN, 29 passed; the cell area goal open | none |
| 1.7 | none, not signed off | 00c13a7 | none | run-30: SIGNOFF OPEN, 29 passed; the cell area goal open | none |
| 1.6 | none, not made | 4abdb2a | none | run-28: SIGNOFF OPEN, 29 passed, cell area goal open | none |
| 1.5 | `v1.5` | d2bf286 | the last commit of its records | run-26: SIGNOFF PASS, 30 passed; its GDS breaks TV2.a, TV2.b, Pad.gR and Pad.kR at the supply pads (drc-cut-02) | release-6: SIGNOFF PASS, 30 passed |
| 1.4 | `v1.4` | e78ca26 | the commit that records release-5 | run-25: SIGNOFF PASS prospero-eco, 31 passed | release-5: SIGNOFF PASS prospero-eco, 31 passed |
| 1.3 | `v1.3` | 40a445f | the commit that records release-4 | run-21: SIGNOFF PASS, 30 passed | release-4: SIGNOFF PASS, 30 passed |
| 1.2 | `v1.2` | f634c8d | the commit that records release-3 | run-19: SIGNOFF PASS, 30 passed | release-3: SIGNOFF PASS, 30 passed |
| 1.1 | `v1.1` | 9f9f48f | the commit that records release-2 | run-18: SIGNOFF PASS, 30 passed | release-2: SIGNOFF PASS, 30 passed |
| 1.0 | `v1.0` | b0b6eaf | 3b7aa74 | run-16: SIGNOFF OPEN, 29 passed, mutants open | release-1: SIGNOFF FAIL, mutants failed (control 12 of 20) |

### Release 1.10 (not signed off)

Release 1.10 mends one cause of the ordering rule found by reading release 1.9's RTL, with replay
cases that fail on release 1.9 and pass now (defects-04). An answer, or the drain of a sent request,
that ended a destination's count was taken as proof that the whole set had arrived, but it shows
only what was sent ahead of the answered request. After a request of the set timed out unsent, a
posted packet sent after the answered request could still be on its way, and a request that a swap
had moved to the other plane reached the destination first. Such a set is now marked and ends as one
that ended unanswered, whatever ends it, so the move waits for the bound of DRAIN_TIMEOUT to
DRAIN_TIMEOUT + 10 ticks (specification, Ordering; interface, A swap and queued requests). The
mark is kept in count fields that are free while it matters, since the health entry's 32 bits are
all taken.

The mend goes into a new layout from the same flow, with one change: the clock tree builder drives
each sink cluster with a size-4 buffer. Left to itself it took size 8 for 473 of 832 clusters on
the mended netlist, and the workload power went to 47.27 mW against the goal of 47.0 mW (record-09,
clock-09). Run-35 passes every check but the cell area goal, so release 1.10 is not signed off and
no release run was made. No engineering change was used, and no patch or engineering-change script
was left out of the build. The engineering-change flow stands on this database.

### Release 1.9 (not signed off)

Release 1.9 mends causes that runs at the chip pins found in release 1.8's RTL, each with replay
cases that failed on release 1.8 and pass now (defects-03). After a set of the ordering rule ends
unanswered, the hand-over waits for a bound fixed at the set's end, DRAIN_TIMEOUT to DRAIN_TIMEOUT
+ 10 ticks, or not at all where the set's planes sent no posted packet within DRAIN_TIMEOUT, so
traffic to other destinations no longer holds it; a drain counts as an arrival whether or not the
error response went out, and every access of a health entry makes a due hand-over before it routes
(specification, Ordering). The replay's building set keeps a member that only cancels out of its
top place, the ageing visit cancels a timed-out request's copy on a failed plane whatever its plane
set, and a replay takes no entry younger than the surviving head while another such entry waits, so
three more forms of the circular wait end (specification, Ordering during a replay). A host packet's
end goes first among the tracker's events and the host ingress keeps two, so none is written over
(specification, Units and pipeline).

The layout moves each clock gate beside its buffer, which took the skew from 0.553 to 0.300 ns at
the slow corner and the clock network from 13.14 to 11.89 mW (clock-08, run-33), and the first
routed pass puts a root buffer between the `scan_en` pad and its tree, whose pad pin otherwise read a
slew of 1.23 ns against the limit of 1.2 ns. Run-33 passes every check but the cell area goal, so
release 1.9 is not signed off and no release run was made. The engineering-change flow stands on
this database.

Run-33's GDS, like every GDS before it, held a TopMetal1-TopMetal2 via array of the grid over each
supply bond pad and each VDD pad's rail, where the kit's cells draw their own cuts on a grid 0.04 um
off the grid's; the arrays merged into cuts that broke TV2.a, TV2.b, Pad.gR and Pad.kR (drc-cut-00).
The grid now draws no via where a pad or bond pad has one pin on both of the via's layers
(specification, Power grid), and run-34 (commit 32a2e70) rebuilt and judged the layout with the
cut-window DRC beside the sign-off command. Placement is unchanged; the clock tree and routing
differ. Run-34 passed every check but the cell area goal, with setup +0.667 ns, hold +0.146 ns and
45.63 mW.

### Release 1.8 (not signed off)

Release 1.8 mends three faults that runs at the chip pins found in release 1.7's RTL, each with
replay cases that failed on release 1.7 and pass now (defects-02). A request that timed out unsent
between a posted packet and a moved one let the moved one overtake the posted one, because the
pending set became current as soon as the count ended; it now does so at once only after an
answer or the drain of a sent request, and otherwise once the old planes' posted-packet timers have
run out (specification, Ordering). A replay could wait in a circle when the building set kept
members older than the set being sent; members that only cancel a failed-plane copy, and ended
ones, now never hold a surviving-plane head (specification, Ordering during a replay). A probe that
its plane had loaded when the plane failed was dropped or cut but counted as sent and as a miss; it
now leaves whole (specification, Path and plane failure). The chip-pin testbench's ordering run
takes vectors generated under the posted-packet rule, with which release 1.7's RTL already passed
every function check (function-03, run-30).

The new layout is built from the mended netlist with the same floorplan rules. Sign-off read func
setup at +0.589 ns, because the test modes' hold buffers land on D pins that func paths share, so
the flow now repairs func setup once more after those passes (stage `5_6_eco_setup`), which gives
+0.645 ns. Run-32 passes every check but the cell area goal, so release 1.8 is not signed off and
no release run was made. The engineering-change flow stands on this database.

### Release 1.7 (not signed off)

Release 1.7 mends twelve faults that runs at the chip pins found in release 1.6's RTL, each with a
replay case that failed before its mend (defects-01): the plane set of route entry 3, timeout
registers written 0, the drain timeout of an answered request, plane failure detection against a
CONTROL failure and a restore, a posted write overtaken after a swap, a copy read out whole while
its request was answered, probes at a path or plane failure, the cut-through kill of a dropped host
packet, a replay that waited in a circle, a posted packet never freed after a failover, and the
duplicate decision's rate. The new ordering and replay rules were written in the specification and
model-checked before their RTL (message model faults 15 and 16, rows M10 and M11), and a review of
all the new rules found seven more faults, four of them serious, whose fixes went in before the
layout (rows T1 to T7). The core is now sized for 52% with every flop at its scan twin's area, and
the functional power and IR drop are taken over the workload's saturated window at the slow corner
(place-03, power-04). A new base layout carries it all (clock-07, run-29). With the ordering run's
vectors generated under the new rule, run-30 passes every check but the cell area goal, so release
1.7 is not signed off and no release run was made. The engineering-change flow stands on this database.

### Release 1.6 (not made)

Release 1.6 was to cut the cost of the gated clock tree and time the change of `scan_en` in the
test modes. Clock-05 found the cause of release 1.5's area: a size-16 root buffer and further levels
behind every gate, free branches deepened to match, and 541 leaf buffers for skew. The plan
(specification, section Branches behind the gates) puts one buffer of the gate's own behind each
gate of at most eight pins, with the gate as the tree builder's leaf, stitches each gate's flops in
a row, corrects the clock leaves on the routed wires and times `scan_en` in both test modes, with a
bound from the pin in shift and a 10 ns high phase of the scan clock (rows N1 to N6). Nineteen trial
builds chose the flow (clock-06), and run-28 judged it: every check but the cell area goal passes,
which is 0.12% over, so release 1.5 stays the signed-off release. The engineering-change flow
stands on this database (eco-04).

### Release 1.5

Release 1.5 gates the clocks of the register banks that hold their value in most cycles, to save
power, on a new base layout that takes in release 1.4's change. Power-01 measured release 1.4 first:
the registers took 40.0 mW of 67.9 mW, nearly all of it at their clock pins, and their hold
multiplexers 0.04 mW. The plan in the specification (section Clock gates) puts 436 gates of the
kit's `sg13g2_slgcp_1`, with the scan enable on `scan_en`, on the request tracker's six flag
vectors, the replay engine's failed paths and building set, the counters, the host merge's refusal
and arrival entries and the SRAM wrappers' read data, each over at most eight bits, with an
enable that covers its registers' next state, so that every register holds in every cycle the value
it held in release 1.4. The RTL instantiates the gates, because synthesis's own inference gated
only the SRAMs' read data and tied the scan enable low (gating-01). A fresh review found two
serious faults in the plan's clock tree and skew budget and three minor ones (rows L1 to L5), and
the plan was corrected before the RTL. Each gated unit was proved equal to release 1.4's RTL, and
the twelve bench runs, the unit benches and the replay bench pass.

The layout was built anew from release 1.5's netlist: the core at 52% start in the same die, the
spare cells placed by the base flow before routing, the ECO passes timed on the extraction as
sign-off scales it, func setup repaired to +0.7 ns, the test modes' port paths to their own
margins, and the earliest clock leaves buffered on the routed wires to bring the skew to 0.299 ns
(clock-04). The workload takes 48.7 mW (power-02), every slack is above release 1.4's, and the old
sweep logic that release 1.4's frozen database had to keep is gone. Two replay cases catch the
mutants 16 and 99. The engineering-change flow now starts from release 1.5's database, and without
a patch its final layout equals the release's, with nothing added, moved, removed or sized (eco-03).

The release goes out from run-26's database, with the hand-off views of views-07 built from it,
and the layout picture and IR maps drawn from the same build.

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
J7, size-05). Release 1.4 changed the health monitor's sweep start by a patch in `eco/` on a copy,
from the failing case of row K1, and left `rtl/` as release 1.3 froze it. Release 1.5 takes that
patch into `rtl/` and adds clock gates to eight register banks, with every register's value
unchanged in every cycle (gating-01). Release 1.7 changes the RTL from the failing cases of
defects-01 and of design review rows T2 to T5.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the function checks of the sign-off command (lock, design, bench, coverage, mutants, with
the rows of `signoff/pending`), the reference model's tests, the unit benches, the replay bench of
review rows F1, F9, F14, H2 to H5, H9, H10, J1 to J3, J7 and T2 to T5, of the mutants 16 and 99, of
a refusal that arrives as one loads and of the faults of defects-01 (cases in
`tests/replay/*_cases.svh`), the four-state power-up check, the flow
through stitching with its floorplan and scan checks, equivalence of the stitched netlist with the
RTL, the early sign-off on the placed layout, the scan shift simulation, the self-tests of the
project's own checks, and the engineering-change flow on the release's database without a patch,
with its patch check and spare check and their bad cases, then the bad case of the cut-window DRC
on that flow's GDS, and ends with a `N passed, N failed` line.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis of the whole chip into `build/synth/` |
| `make floorplan`, `make place` | die, pads, macros, scan swap, power grid; placement, clock re-hanging by quadrant, chain stitching |
| `make cts`, `make spares`, `make route`, `make eco`, `make gds` | clock trees and hold repair in every mode; the spare cells; routing and antennas; the ECO passes on the routed database (leaf buffers, setup and hold in each mode); fill, seal ring and the merged GDS |
| `make signoff` | the release's database from a clean checkout, then the sign-off command with `signoff/prospero.toml` and the project's own checks, the spare check among them, with the cut-window DRC beside the command |
| `make eco-signoff` | the same database with the change of `eco/` on it, judged with `signoff/prospero_eco.toml` and the own checks |
| `make eco-copy`, `make eco-synth`, `make eco-layout` | the copy of the RTL with the patches of `eco/`, its synthesis, and the change on the release's database in `build/eco/flow` |
| `make eco-bench`, `make eco-verify`, `make check-spares` | the chip-pin testbench on the copy; the random-pattern comparison of the changed database with the copy's netlist; the spare cells of the final DEF |
| `make power-average` | the workload's power over its whole run at the sign-off corner, beside the sign-off's figure over the saturated window |
| `make chain-ends` | the chain ends of both sign-off configurations, written from the stitching's chain file |
| `make power-breakdown`, `make bank-activity` | the workload's power by group, unit and kind from a sign-off run's tables; the change rate of every register bank in the workload run |
| `make views` | hand-off views in `build/views` from the final database (or `FINAL_DIR`): filled GDS, netlist, chain order checked in the scan shift simulation, abstract LEF, SDC of each mode, and Liberty and SPEF at the slow, typical and fast corners |
| `make ir-maps` | pictures of each rail's static IR drop for both workloads in `doc/`, from sign-off's voltages (`SIGNOFF_OUT`) and the shift analysis |
| `make bench`, `make bench-sim` | the chip-pin testbench in Verilator and in the simulator |
| `make model`, `make model-faults` | the two Murphi models of the protocol and of the response pipeline (needs Debian's `rumur`) |
| `make checks` | the project's own checks of `checks/README.rst` |
| `make drc-cut`, `make drc-cut-bad` | the kit's main and extra DRC rules on windows cut from the GDS around the kit's pads, bond pads and SRAMs, which the sign-off command takes as black boxes (42 windows, about an hour on six jobs beside another run); its bad case, a TopVia2 array over a bond pad's own cuts |
| `make clock-structure`, `make scan-enable` | the clock tree by gate and group, branch depth and hold buffers by path class of a build (`CLOCK_BUILD`); the timing of `scan_en` at all its pins in both test modes with the low phase before the capture edge |
| `make gating-equiv` | each unit that the clock gates changed, proved equal to its RTL before the gates, after a bad case that must be disproved (outside CI, about 2 min) |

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
the flow of engineering changes on the release's database.
