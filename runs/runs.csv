run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,note
place-01,2026-12-21,4aac301 with RTL edits in the work tree,3_1_global,0.228,0.00,-0.287,,,622559,40596,stitching stopped on a falling-edge SPI flop; quadrant split put weightless SRAMs on the low side
place-02,2026-12-21,2e25564 with RTL edits in the work tree,3_3_detail,-0.379,,-0.292,,,,,read-data paths of u_replay_ram0 at -2.784 ns after global placement; RTL changed under the run
equiv-01,2026-12-21,759af29 with RTL edits in the work tree,equiv,,,,,,,,no reset named: inconclusive after 15 minutes
equiv-02,2026-12-21,6ecd0c3 with RTL edits in the work tree,equiv,,,,,,,,not equivalent: the reference was read from RTL edited after the synthesis
early-01,2026-12-21,6ecd0c3 with RTL edits in the work tree,early,,,,,,,36041,error: the placed DEF named vias of the kit's technology LEF that the sign-off views lack
run-01,2026-12-21,f3c8bb8,3_3_detail,0.253,0.00,-0.318,0.100,,727848,36079,first synthesis at N_REPLAY_DESC 32 (35986 standard cells); functional paths only; +0.428 ns after global placement; hold with ideal clocks
run-02,2026-12-21,bd98ec9,3_3_detail,0.627,0.00,-0.400,0.099,,734130,36883,52.3% on the fixed core; functional paths only; +0.330 ns after global placement; hold with ideal clocks
clock-01,2026-12-21,bd98ec9,4_1_clock,1.081,0.00,0.034,,,,,first try of the clock script outside the flow: latest arrival 3.55 ns against 3.5 and skew 1.34 ns against 0.6; SRAMs clocked early
clock-02,2026-12-21,bd98ec9,4_1_clock,0.376,0.00,0.034,,,,,SRAM clock pins on their neighbours' leaf nets: latest arrival 3.69 ns and skew 1.31 ns; gated trees not balanced against the group trees
run-03,2026-12-21,ef165ce,3_3_detail,0.338,0.00,-0.351,0.099,,724904,36655,chains 5.99% apart until single flops evened the groups (0.97%); -0.257 ns after global placement; functional paths only
run-04,2026-12-21,a0262bb,3_3_detail,0.007,0.00,-0.316,0.100,,698691,35077,N_REPLAY_DESC 16 (34984 standard cells); core resized to 1476.96 um after 50.9% on the old one; +0.090 ns after global placement; functional paths only
clock-03,2026-12-21,578d829 (RTL 9ab54c7),4_3_capture,0.831,0.00,0.066,,,,,trees from the clock sources behind a two-buffer trunk: insertion 2.465 ns and skew 0.465 ns slow and least stagger 1.266 ns fast at placement; hold share 0.14%
run-05,2026-12-21,7b1f74d (RTL 9ab54c7),gds,0.604,0.00,0.073,0,0,727010,42206,first route and GDS; one short of a pad strap over an I/O filler before fefe5c4; Activ 32.0% and GatPoly 11.6% of the die
run-07,2026-12-21,9a508e0,signoff,0.658,0.00,0.076,0,0,813635,47828,first sign-off: slack 63 of 63 passed; constrained (SCD false path) and routing (ports on TopMetal2) and shift port skew failed; stopped in the decks
run-08,2026-12-21,809071c,gds,0.493,0.00,0.062,0,0,,,core sized again to 1525.44 um (51.9%) for the grown RTL; pad straps kept clear of the core straps
size-01,2026-12-21,41b1c73,synth,,,,,,2389089,40323,N_REPLAY_DESC 16; 32 gives 43024 and 48 gives 46429 cells at the same RTL
run-09,2026-12-21,8f4c3c3,signoff,0.628,0.00,0.034,0,73,810746,47229,full sign-off FAIL: gatesim and rtl and drc (fill at the seal ring's corners and central metal windows) and goals and record; 21 checks passed with LVS clean; IR 0.29% and 53.5 mW
run-10,2026-12-21,c1e88bb,signoff --only,0.742,0.00,-0.019,0,0,,,chains end on flops with a reset and the shift reset scan-outs read 0; 14 capture hold ends up to 19 ps short at fast
run-11,2026-12-21,6fa9ed3,signoff --only,0.819,0.00,-0.013,0,0,,,hold margin 0.1 ns and rtl passes with test_mode low; one SRAM input 3% over its slew limit and one capture hold end 13 ps short
run-12,2026-12-21,1f5a84d,signoff --only,0.687,0.00,0.053,0,0,813564,47439,ECO in three passes: slack and limits and routing and constrained pass; shift port skew open as a fault of the command
run-13,2026-12-21,cda921d,signoff --only,0.687,0.00,0.053,0,0,813564,47439,drc passes (main rules and density: Activ 35.89% and GatPoly 16.00%; 965 Pad.fR markers of the kit's pads not counted; extra rules not run); slack and limits and routing pass
views-01,2026-12-21,0ab1854 on the database of cda921d,views,0.63,,,,,,,hand-off views of run-13's database in three corners; WNS read on the views' own SPEF at slow in func; chain order checked flop by flop in the scan shift simulation and a swapped pair fails; IR maps of run-09's sign-off and run-13's shift analysis
pd-01,2026-12-21,6e07f44 with the shift constraints and stitching of f7c2023 and 7c7102f and offsets for groups 1 to 3 in the work tree,signoff --only,0.687,0.00,0.053,0,0,813564,47439,layout rebuilt from the stitching equals run-13's; shift port registers fall from 5336 to the 32 chain ends; shift port skew still fails on group 0's 8 ends against the mean of all clock pins
pd-02,2026-12-21,7c7102f with the chain-end list of the commit that records this run,signoff --only,0.687,0.00,0.053,0,0,813564,47439,32 chain ends listed under timing.offset: clocks 15 of 15 with no shift port register held; slack and sdc and constrained and exceptions and structure pass
pd-03,2026-12-21,d95c72c with the clock check edits of the commit that records this run,checks,0.687,0.00,0.053,0,0,813564,47439,clock tree on sign-off's parasitics of pd-02 from the clk pad pin: 2.118 ns slow and 0.922 ns fast with skew 0.459 and 0.190 ns; own extraction had put 1.62 pF of pin shapes on the pad net (4.227 ns); mean arrival 2.171 and 0.940 ns against sign-off's 2.172 and 0.940
size-02,2026-12-21,bd3e81e,synth,,,,,,2630557,58441,N_REPLAY_DESC 16 with four sets of descriptors (ready sets of A and B; the set sent and the set built); replay engine 3717 to 21367 cells on its own; core of run-08 would start near 62%
run-14,2026-12-21,556f57b on the RTL of 8755e6a,gds,0.436,0.00,0.102,69,0,,58441,floorplan for the ready sets: core from the netlist at 52% (1669.92 um) with a 15 um ring and 28 um pad straps; 60 um macro channels; uniform density with routability-driven placement; eleven trials judged at global route
run-15,2026-12-21,ef19c0c,signoff,0.352,0.00,0.016,0,2,1103511,68744,full sign-off FAIL: drc (global Metal2 32.2% and GatPoly 14.97% with the 65 um band) and record (figures of the smaller RTL); 26 passed with LVS clean and gatesim on both netlists; mutants open; own checks pass (insertion 2.223 ns)
run-16,2026-12-21,b0b6eaf,signoff,0.352,0.00,0.016,0,0,1103511,68744,release build: SIGNOFF OPEN with 29 checks passed and only mutants open (control 12 of 20); drc with density and record pass; own checks pass
views-02,2026-12-21,b0b6eaf,views,,,,,,,,hand-off views of run-16's database in three corners in 6 min 49 s; chain order checked flop by flop in the scan shift simulation (8695 flops; 28545995 bits)
release-1,2026-12-21,b0b6eaf,signoff --release,0.352,0.00,0.016,0,0,1103511,68744,release bars on run-16's build: SIGNOFF FAIL with 29 checks passed and mutants failed (control 12 of 20)
drc-extra-02,2026-12-21,b0b6eaf,signoff --only drc (extra rules),,,,,0,,,the kit's main and extra rules and density pass on the release layout of run-16 in 5542 s; 965 bond-pad markers of the kit's cells noted and not counted
drc-extra-01,2026-12-21,cda921d,signoff --only drc (extra rules),,,,,6,,,extra rules on run-13's GDS: Slt.c.TM1 and Slt.c.TM2 on the six 40 um pad straps; fixed by 28 um straps in 556f57b
run-17a,2026-12-21,1ff68b9,signoff --only layout checks,0.629,0.00,0.029,,,1102200,58330,remote requests ahead of probes in the allocator (staging fault); flow to GDS again; chain ends renewed; layout figures recorded
run-17b,2026-12-21,a2265d1,signoff --only layout checks,0.139,0.00,0.028,,,1103460,58299,parked replay waits for the new scan (review row F1 fault); flow to GDS again; chain ends renewed; layout figures recorded
fn-01,2026-12-21,0047087,signoff --only function and power,,,,,,,,bench of the shortened runs: 13 of 13 items pass; control mutants 12 of 20 (the staleset scenario not yet merged); power 68.56 mW recorded
views-03,2026-12-21,9f9f48f,views,,,,,,,,hand-off views of run-18's database in three corners in 5 min 8 s; chain order checked flop by flop in the scan shift simulation (8695 flops; 28545995 bits)
fn-02,2026-12-21,9f9f48f,signoff --only function,,,,,,,,clean clone: bench 13 of 13; coverage 97.9% and 96.6%; mutants 26 of 30 and 14 of 20 (staleset and fence scenarios catch the end event held at 0 and the probe fence)
run-18,2026-12-21,9f9f48f,make signoff,0.139,0.00,0.028,0,0,1103464,69042,clean clone with an empty build folder: SIGNOFF PASS with 30 checks passed; own checks pass; 82 min 25 s
release-2,2026-12-21,9f9f48f,signoff --release,0.139,0.00,0.028,0,0,1103464,69042,release bars on run-18's build: SIGNOFF PASS with 30 checks passed
ci-dry-03,2026-12-21,269d2b5,.ci/run,,,,,,,,clean clone with an empty HOME: 10 of 10 steps passed in 20.8 min
size-03,2026-12-22,9f9f48f,synth,,,,,,2630041,58328,cells by unit with each unit kept as a module (60287 cells and 8759 registers against 58328 and 8695 flat); request_tracker 14562 and replay_engine 20935 and the wrappers 1545 over twice their estimates; replay engine alone 20511 cells by function; sign-off counts 58299 without the SRAMs and supply pads
fn-03,2026-12-22,12318ab,signoff --only function,,,,,,,,first release 1.2 engine: bench and coverage pass; mutants 26 of 30 and control 13 of 20 (survivors 95 and 105 in the engine and 98 in the tracker besides release 1.1's)
fn-04,2026-12-22,b1eb5f5,signoff --only function,,,,,,,,engine with the review's fixes: mutants 26 of 30 and control 14 of 20; survivor 94 the building set's duplicate check
fn-05,2026-12-22,f634c8d,signoff --only function,,,,,,,,with the refill run: mutants 26 of 30 and control 15 of 20; lines 97.7% and branches 96.4%; nine runs in 24.9 s
models-01,2026-12-22,release 1.2 models,make model and make model-faults,,,,,,,,message model unchanged and pipeline model brought to the release 1.2 engine; both pass on 8 threads within 300 s and all 21 fault runs are caught
pd-04,2026-12-22,b1eb5f5 netlist with release 1.1's flow,6_1_fill and partial signoff,0.524,0.00,0.032,,,969000,,shift and capture hold 0.032 ns at fast on SPI-to-egress scan paths and shift setup 2.087 ns on chain 14's scan-out to b_txd[6]; power 63.3 mW
pd-05,2026-12-22,b1eb5f5 netlist,6_1_fill and partial signoff,0.599,0.00,0.047,,,,,output pad drivers sized to 4 in the shift ECO (shift setup 2.744 ns) and a test-mode hold margin of 0.15 ns (hold 0.047 ns); a margin of 0.25 ns added about 7000 hold buffers and was dropped
pd-06,2026-12-22,b1eb5f5 netlist,6_1_fill and partial signoff,0.524,0.00,0.061,,,969263,56980,test-mode ECO passes on the kit's extraction of the routed wires: hold 0.131 ns in shift and capture at fast with 289 buffers; recorded with --record into runs/signoff.csv
run-19,2026-12-22,f634c8d,make signoff,0.524,0.00,0.061,0,0,969263,56980,clean clone with an empty build folder: SIGNOFF PASS with 30 checks passed; own checks pass; 67 min 40 s
release-3,2026-12-22,f634c8d,signoff --release,0.524,0.00,0.061,0,0,969263,56980,release bars on run-19's build: SIGNOFF PASS with 30 checks passed; 58 min 17 s
views-04,2026-12-22,f634c8d,views,,,,,,,,hand-off views of run-19's database in three corners in 4 min 45 s; chain order checked flop by flop in the scan shift simulation (8196 flops; 25383340 bits)
size-04,2026-12-22,b1eb5f5,synth,,,,,,2507471,47691,replay engine alone 10677 cells and 1704 registers against 20511 and 2201 at release 1.1; chip 47662 cells in sign-off's count; engine 11093 cells with the hierarchy kept
ci-dry-04,2026-12-22,f634c8d,.ci/run,,,,,,,,clean clone with an empty HOME: 10 of 10 steps passed in 14.0 min
drc-extra-03,2026-12-22,f634c8d,signoff --only drc (extra rules),,,,,0,,,the kit's main and extra rules and density pass on the release layout of run-19 in 5018 s; 965 bond-pad markers of the kit's cells noted and not counted
sweeps-01,2026-12-22,c92140b on f634c8d's RTL,make bench and mutated copies,,,,,,,,refillsweep catches mutant 94 at start slots 341 and 344 of 338 to 345 and fencesweep catches mutant 95 at offset 55 of 52 to 58; both pass on the RTL; eleven runs in 28.9 s in the bench check
models-02,2026-12-22,6fb6f57 on b6189f9's design,make model and make model-faults,,,,,,,,both models pass on 8 threads (message 20937176 states in 136 s; pipeline 41837286 in 188 s); all 14 message and 10 pipeline fault runs caught in 317 s; pipeline faults 3 and 6 not caught at this size
size-05,2026-12-22,b6189f9,synth,,,,,,2560311,51599,replay engine alone 14232 cells (+3555) and request tracker 15006 (+378) against release 1.2; each egress queue 2682 (+171); chip 51570 cells in sign-off's count
pd-07,2026-12-22,af59b69 5191ecd and 9fdc254,make gds and partial signoff,0.564,0.00,0.130,,,1035410,,three layouts of the failover fixes; the pad strap search widened; the functional ECO pass on the kit's extraction raised func hold from 0.021 to 0.132 ns; the last recorded with --record
sweeps-02,2026-12-22,ac22bca on b6189f9's RTL,make bench and mutated copies,,,,,,,,both catches stay at the alignments of release 1.2 (mutant 94 at slots 341 and 344; mutant 95 at offset 55); twelve runs in 23.1 s with make bench
run-20,2026-12-22,3f109bf,make signoff,0.564,0.00,0.130,0,1,1035410,,clean clone with an empty build folder: 29 checks passed and DRC failed on one TM1.b marker at (2015.55 348.73) between a pad strap's piece in its pad and a VDD strap; not released
pd-08,2026-12-22,1c313f7 in the work tree,make gds and partial signoff,0.251,0.00,0.131,,,1040473,62517,the pad strap's piece in the pad kept to the strap's width; TM1 spacing pair gone in a spacing script; figures recorded with --record; a setup-margin ECO pass gave no gain and was dropped
run-21,2026-12-22,40a445f,make signoff,0.251,0.00,0.131,0,0,1040473,62517,clean clone with an empty build folder: SIGNOFF PASS with 30 checks passed; own checks pass; 37 min 44 s
release-4,2026-12-22,40a445f,signoff --release,0.251,0.00,0.131,0,0,1040473,62517,release bars on run-21's build: SIGNOFF PASS with 30 checks passed; 32 min 10 s
views-05,2026-12-22,40a445f,views,,,,,,,,hand-off views of run-21's database in three corners in 3 min 13 s; chain order checked flop by flop in the scan shift simulation (8735 flops; 28782087 bits)
models-03,2026-12-22,40a445f,make model and make model-faults,,,,,,,,both models pass on 8 threads (message 20937176 states in 181 s; pipeline 41837286 in 153 s) and all 14 message and 10 pipeline fault runs are caught in 3 min 24 s on the release checkout
drc-extra-04,2026-12-22,40a445f,signoff --only drc (extra rules),,,,,0,,,the kit's main and extra rules and density pass on the release layout of run-21 in 3151 s on 4 threads; 965 bond-pad markers of the kit's cells noted and not counted
ci-dry-05,2026-12-22,fe86dbc (code of 40a445f),.ci/run,,,,,,,,clean clone with an empty HOME: 10 of 10 steps passed in 12.8 min beside the extra DRC rules and the Murphi runs
sentevents-01,2026-12-22,d4fe682,make bench and RTL copies,,,,,,,,chip run of row H10: passes on release 1.3's RTL with two sent events waiting for 150 cycles (peak 2) and fails on release 1.2's by sent_release_not_lost; outside the sign-off bench check (twelve runs at most)
ci-dry-06,2026-12-22,26132f8,.ci/run,,,,,,,,clean clone with an empty HOME: 11 of 11 steps passed in 12.0 min; extra-bench-runs (sentevents) 21 s
eco-01,2026-12-22,work tree of 04461aa to e6af2a0,5_7_repair and sign-off runs full1 and full2,0.657,0.00,0.131,0,0,1058850,64087,patch of 62 register inputs: reuse by synthesis names failed gatesim (421 names moved by repairs); reuse by random values failed equiv (27 registers); reuse by structure 341 gates passes; repair by 9 buffers and sizing in place; change run twice gives the same DEF
run-22,2026-12-22,e6af2a0,make signoff,0.657,0.00,0.131,0,0,1058850,64087,clean clone: SIGNOFF FAIL on record alone (no row for prospero-eco); own checks failed on a recipe fault that resynthesized release 1.3 from the changed RTL; 31 min 32 s
record-01,2026-12-22,e6af2a0 with the recipe fix,signoff --record (partial),0.657,0.00,0.132,,,1058850,64087,figures of the change's layout written to runs/signoff.csv for prospero-eco; own checks on the same layout all pass
run-23,2026-12-22,18eed50,make signoff,0.657,0.00,0.132,0,0,1058850,64087,clean clone: SIGNOFF PASS prospero-eco with 31 checks passed and every own check passed in 36 min 38 s; capture setup +1.010 ns below release 1.3's +1.259 ns (the patch's repair had buffered the reset net)
eco-02,2026-12-22,work tree of 18eed50,"5_6_patch and 5_7_repair with signoff --only slack,frozen",0.640,0.00,0.132,0,0,1057930,63966,repair held to the patch's own nets: capture +1.262 ns; new cells kept 30 um clear of the clock groups: shift +2.766 ns (release 1.3 +2.768); moved cells put back: cells_moved 0
record-02,2026-12-22,work tree of 18eed50,signoff --record (partial),0.640,0.00,0.132,,,1057930,63966,figures of the revised change written to runs/signoff.csv
ci-dry-07,2026-12-22,18eed50,.ci/run,,,,,,,,clean clone with an empty HOME: 10 of 11 steps passed in 17.3 min; engineering-change failed on a final DEF that the step had not built
ci-dry-08,2026-12-22,56f5754,.ci/run,,,,,,,,clean clone with an empty HOME: 11 of 11 steps passed in 15.5 min; function checks on the patched copy 352 s
run-24,2026-12-22,56f5754,make signoff,0.640,0.00,0.132,0,0,1057933,63966,clean clone: SIGNOFF PASS prospero-eco with 31 checks passed and every own check passed in 36 min; lines 97.63% before the quietprobe scenario direct
views-06,2026-12-22,e78ca26,views,,,,,,,,hand-off views of run-25's changed database in 2 min 29 s; chain order checked flop by flop (8735 flops; 28782087 bits)
run-25,2026-12-22,e78ca26,make signoff,0.640,0.00,0.132,0,0,1057933,63966,clean clone with an empty build folder: SIGNOFF PASS prospero-eco with 31 checks passed (frozen among them); own checks pass; 33 min 20 s
release-5,2026-12-22,e78ca26,signoff --release (prospero_eco),0.640,0.00,0.132,0,0,1057933,63966,release bars on run-25's build: SIGNOFF PASS prospero-eco with 31 checks passed; 25 min 47 s
drc-extra-05,2026-12-22,e78ca26,signoff --only drc (extra rules),,,,,0,,,the kit's main and extra rules and density pass on the change's GDS of run-25 in 2763 s on 4 threads; 965 bond-pad markers of the kit's cells noted and not counted
ci-dry-09,2026-12-22,22cfee0,.ci/run,,,,,,,,"clean clone with an empty HOME: 11 of 11 steps passed in 16.9 min; function checks on the patched copy 388 s, the change on release 1.3's database 112 s"
power-01,2026-12-23,e78ca26,make signoff,0.640,0.00,0.132,,0,1057933,63966,power baseline of release 1.4 in a clean clone: SIGNOFF PASS prospero-eco with 30 checks passed (lock not applicable); own checks pass; 67.853 mW with clock 18.372 and registers 39.989 (30.290 in the 5570 enabled registers); bank activity from the workload run on the RTL; 40 min 26 s
gating-01,2026-12-23,work tree of ec9a527,synthesis and unit proofs,,,,,,,50281,436 new clock gates on eight banks: synthesis 50281 cells (FLOW-040) against 51603; twelve bench runs and unit and replay benches pass; each gated unit proved equal to release 1.4's RTL by the equivalence checker
clock-04/1,2026-12-23,work tree of e4c443e,signoff --only slack,0.710,0.00,0.127,,,,,trial build: release 1.4's RTL merged without new gates; tree bound 0.25; skew 0.358 ns; hold 0.127 ns in the test modes
clock-04/2,2026-12-23,work tree of ec9a527,signoff --only slack,0.699,0.00,0.137,,,,,trial build: gates in; tree bound 0.12; hold margin 0.12; shift setup 2.345 ns; skew 0.355 ns; 46.2 mW
clock-04/7,2026-12-23,work tree of d2bf286,signoff --only slack,0.653,0.00,0.147,,,,,trial build: leaf buffers in the func ECO pass at 0.11 ns and test-mode port repair; shift 2.956 and capture 1.406 ns; skew 0.299 ns
clock-04/8,2026-12-23,work tree of d2bf286,signoff --only slack power,0.653,0.00,,,,,,trial build: leaf buffer aim 0.10 ns; skew 0.310 ns; 49.4 mW
run-26,2026-12-23,d2bf286,make signoff,0.653,0.00,0.147,0,0,1094268,63706,clean clone with an empty build folder: SIGNOFF PASS prospero with 30 checks passed; every own check passed; 48.66 mW; skew 0.299 ns; 37 min 47 s
record-03,2026-12-23,d2bf286,signoff --record (partial),0.653,0.00,0.147,,,1094268,63706,release 1.5's figures written to runs/signoff.csv from run-26's build
eco-03,2026-12-23,d2bf286 with 81248b8's ECO make file,make eco-layout and signoff --only frozen goals (prospero_eco),,,,,,1094268,63706,engineering change without a patch on run-26's database: final DEF equals the release's; frozen 5 of 5 and goals 7 of 7 with 0 cells added moved removed or resized
power-02,2026-12-23,d2bf286,make power-breakdown,,,,,,,,power of run-26 by group unit and kind beside power-01: 48.656 against 67.853 mW; registers 21.242 against 39.989 mW
views-07,2026-12-23,d2bf286,make views,,,,,,,,hand-off views from run-26's database in 3 min 45 s on 4 threads; chain order check passed (8735 flops; 28782087 bits)
release-6,2026-12-23,d2bf286,signoff --release,0.653,0.00,0.147,0,0,1094268,63706,release bars on run-26's build: SIGNOFF PASS prospero with 30 checks passed; nothing pending; 33 min on a loaded machine
clock-04/a,2026-12-23,work tree of d2bf286,signoff --only slack,0.728,0.00,0.131,,,,,area trial: hold margin 0.11 and no capture setup repair; 3200 um2 of cells saved; func hold below release 1.4's
clock-04/b,2026-12-23,work tree of d2bf286,signoff --only slack,0.713,0.00,0.116,,,,,area trial: as a with a size-8 root buffer behind each gate; 9400 um2 saved; func hold and skew (0.311 ns) below their goals
bench-quiet,2026-12-23,d2bf286 (checkout at 63c6ee6),signoff --only bench,,,,,,,,the bench check alone on run-26's build with the machine quiet: 17 of 17 items in 28 s and no note on its run time (under 40 s)
ci-dry-10,2026-12-23,6bf858b,.ci/run,,,,,,,,clean clone with an empty HOME beside release-6 and drc-extra-06: 11 of 11 steps passed in 21.9 min; function checks 718 s on the loaded machine
drc-extra-06,2026-12-23,d2bf286,signoff --only drc (extra rules),,,,,0,,,the kit's main and extra rules and density pass on run-26's GDS in 3013 s on 4 threads; 965 bond-pad markers of the kit's cells noted and not counted
ci-dry-11,2026-12-23,c1eabec,.ci/run,,,,,,,,clean clone with an empty HOME on a quiet machine: 11 of 11 steps passed in 15.9 min; function checks 393 s; scan shift 262 s; the engineering change 94 s
scanen-01,2026-12-23,fcf35a0 on the layout of d2bf286,signoff --only slack constrained exceptions sdc clocks,0.019,,0.147,,,,,scan_en timed in shift and capture: its SCE paths +0.019 ns slow in both modes; port skew in shift fails on every scan flop (pending); own check fails on a -0.242 ns low phase of group 3 before the capture edge (pending)
function-01,2026-12-23,97cdb14,signoff --only coverage then --only mutants,,,,,,,,"host merge with the count in the entries' branches: branches 96.67% (1163 of 1203) against 96.61%, lines 97.88%, mutants 28 of 30 and 16 of 20 with the same draw and survivors; the replay case refusals reaches the branch 5 times"
scanen-02,2026-12-23,d48fe15 with the shift bound on the layout of d2bf286,signoff --only slack clocks sdc constrained exceptions,0.019,,0.147,,,,,"scan_en bounded from its pin in shift: clocks 15 of 15, sdc, constrained, exceptions and slack pass; the port skew row goes"
clock-06,2026-12-23,trial builds from e121f86 to 1068464,signoff --only slack clocks power and own clock checks,0.698,0.00,0.144,,,1051321,,"19 trial builds of the branches behind the gates and the leaf corrections; the chosen flow (trial 19) skew 0.306 ns, 46.42 mW, clock 15.77 mW, hold buffers 0.86%"
record-04,2026-12-23,bab4e61 on trial 19's build,signoff --record --only slack power size placement routing sdc constrained exceptions,0.698,0.00,0.144,,,1051320,50190,runs/signoff.csv renewed for this flow
run-27,2026-12-23,df94d59,make signoff (clean clone),0.698,0.00,0.144,,0,1051321,61614,"SIGNOFF FAIL: electrical (three clock nets over fanout 8 from the leaf moves); goals open (cell area); skew 0.306 ns, 46.42 mW"
run-28,2026-12-23,4abdb2a,make signoff (clean clone),0.698,0.00,0.144,,0,1051283,61612,"SIGNOFF OPEN: 29 passed, goals open (cell area 1,051,283 against 1,050,000); every own check passes; skew 0.355 ns, 46.43 mW, clock 15.78 mW"
eco-04,2026-12-23,4abdb2a on run-28's build,make eco-layout eco-verify eco-verify-bad; signoff --only lock design bench size frozen goals placement equiv,,,,,,1051283,,"no patch: final DEF equals run-28's; frozen 5 of 5, goals 7 of 7, nothing added, moved, removed or resized"
power-03,2026-12-23,4abdb2a on run-28's build,make power-breakdown,,,,,,1051283,,"46.432 mW (clock 15.781, group trees 13.451, ECO leaf buffers 0.966) against 48.656 mW"
views-08,2026-12-23,4abdb2a on run-28's build,make views,,,,,,1051283,,"hand-off views of run-28's final database; chain order check passed (8,735 flops in 16 chains, 28,834,593 bits over 3,295 shifts)"
ci-dry-12,2026-12-23,ebda505,.ci/run,,,,,,,,"clean clone with an empty HOME beside other runs: 11 of 11 steps passed in about 13 min of steps (function 328 s, scan shift 157 s, engineering change 87 s)"
place-03,2026-12-24,9c4ae70 with the previous RTL,signoff --only slack clocks power ir electrical placement goals,,,,,,,,"core sized with scan twins (1,701 um) at 52.0%; 47.60 mW over the saturated window at slow, IR 0.30%; chain ends stale"
clock-07 trial 2,2026-12-24,bb246ea with the tracker and ingress mends merged,signoff --only slack clocks electrical power goals,-0.187,,0.145,,,,,"third leaf round read the latest free leaf at 3.204 ns after a gate moved onto group 0's multiplexer output; 51.15 mW"
clock-07 trial 3,2026-12-24,08f1274,signoff --only slack clocks electrical power ir goals placement,0.660,0.00,0.142,,,1059000,,"gate moves only onto buffer-driven nets; 45.97 mW, clock 12.46 mW; all listed checks pass but the cell area goal"
clock-07 trial A,2026-12-24,125745b with every mend merged,signoff --only slack clocks electrical power goals,0.628,0.00,0.147,,,,,"aim 0.13 ns: 130 free leaves buffered, 47.75 mW, clock 14.27 mW; clock slew 151 ps and capture port skew 0.792 ns fail"
clock-07 trial B,2026-12-24,125745b with every mend merged,signoff --only slack clocks electrical power goals,0.649,0.00,0.141,,,,,"aim 0.20 ns: 2 free leaves buffered, 46.56 mW, clock 13.10 mW; clock slew 151 ps and capture port skew 0.774 ns fail"
clock-07 trial C,2026-12-24,d603ab4,signoff --only slack clocks electrical power goals,0.649,0.00,0.141,,,1068440,51415,"long leaf wires size 8, three SPI clock buffers in capture: slack, clocks, electrical and power pass, 46.55 mW"
record-05,2026-12-24,1011278 on trial C's build,signoff --record (size placement slack routing power clocks sdc exceptions constrained ir),0.649,0.00,0.141,,0,1068440,51415,"ten checks passed; 14 figures written to runs/signoff.csv"
function-02,2026-12-24,ff7d39d's RTL,signoff --only bench coverage mutants on a copy without +test=ordering,,,,,,,,"lines 96.04%, branches 94.25%, mutants 26 of 30 and 13 of 20 in control (below 14)"
run-29,2026-12-24,ff7d39d,make signoff (clean clone),0.649,0.00,0.141,,0,1068440,63587,"SIGNOFF OPEN: 25 passed; open bench (locked ordering run), coverage, mutants, gatesim, goals (cell area 1,068,440 against 1,050,000); every own check passes; 46.55 mW over the saturated window at slow, skew 0.404 ns"
ci-dry-13,2026-12-24,ff7d39d,.ci/run,,,,,,,,"clean clone with an empty HOME beside run-29: 11 of 11 steps in 23 min 27 s (replay benches 644 s under load)"
power-04,2026-12-24,ff7d39d on run-29's build,make power-average,,,,,,,,"whole workload run at slow 38.03 mW against 46.55 mW over the saturated window (sign-off)"
views-09,2026-12-24,ff7d39d on run-29's build,make views; make power-breakdown,,,,,,1068440,,"hand-off views of run-29's final database; chain order check passed (8,788 flops in 16 chains, 29,220,524 bits over 3,319 shifts); power by part: group trees 11.94 mW of 13.09 mW"
drc-extra-07,2026-12-24,ff7d39d on run-29's GDS,signoff --only drc with extra_rules = true,,,,,0,,,"main rules, density and the kit's extra rules passed in 3,137 s; 965 bond-pad markers in black boxes not counted"
function-03,2026-12-24,b53477a,make function (3 threads),,,,,,,,"ordering run with the regenerated vectors: bench 12 of 12, lines 96.75%, branches 95.29%, mutants 28 of 30 and 14 of 20 in control; only the stale pending rows failed"
run-30,2026-12-24,00c13a7,make signoff (clean clone),0.649,0.00,0.141,,0,1068440,63587,"SIGNOFF OPEN: 29 passed; open goals (cell area 1,068,440 against 1,050,000); every own check passes; netlist and final DEF equal run-29's; 29 min 55 s on 8 threads"
ci-dry-14,2026-12-24,dc5df45,.ci/run,,,,,,,,"clean clone with an empty HOME beside run-31: 10 of 11 steps in 34 min 39 s; engineering-change failed, its bad case changed a NAND gate that random patterns did not reach"
run-31,2026-12-24,dc5df45,make signoff (clean clone),0.645,0.00,0.140,,0,1073827,63471,"SIGNOFF FAIL: 28 passed; failed record (excepted endpoints 28,421 against 28,349 recorded); open goals (cell area); every own check passes"
record-06,2026-12-24,dc5df45 on run-31's build,signoff --record (size placement slack routing power clocks sdc exceptions constrained ir),0.645,0.00,0.140,,0,1073827,51443,"ten checks passed; figures written to runs/signoff.csv"
run-32,2026-12-24,243c69f on run-31's build,make signoff,0.645,0.00,0.140,,0,1073827,63471,"SIGNOFF OPEN: 29 passed; open goals (cell area 1,073,827 against 1,050,000); every own check passes; 30 min 41 s"
ci-dry-15,2026-12-24,243c69f,.ci/run,,,,,,,,"clean clone with an empty HOME beside run-32: 11 of 11 steps in 33 min 50 s (replay benches 910 s, function 568 s under load)"
clock-08,2026-12-24,aeb8e93 with the gate move (trial t11),signoff --only parasitics slack clocks electrical,0.688,0.00,0.144,,,1071309,63263,"clock gates moved beside their buffers: skew 0.276 ns slow (0.553 in run-32), insertion 2.243 ns; electrical and clocks passed"
size-06,2026-12-24,aeb8e93 with one change a trial,make gds (8 threads),,,,,,1067965,,"ten area trials on release 1.8's netlist; best 1,067,965 um2 with slack spent for area, which lost the setup goal; none within 20,000 um2 of the goal"
ci-dry-16,2026-12-24,173fa56,.ci/run under env -i,,,,,,,,"pip refused by the system Python (PEP 668), then three steps without the SRAM models for want of PDK_ROOT; mended in .ci/run and tb/tb.mk"
record-07,2026-12-25,49b6c8d on main's build,signoff --record (size placement slack routing power clocks sdc exceptions constrained ir),0.679,0.00,0.149,,0,1077993,51906,"ten checks passed; 14 figures written to runs/signoff.csv"
run-33,2026-12-25,9d3af0b,make signoff (clean clone),0.679,0.00,0.149,,0,1077993,64548,"SIGNOFF OPEN: 29 passed; open goals (cell area 1,077,993 against 1,050,000); every own check passes; skew 0.300 ns, 45.65 mW; 39 min 31 s on 8 threads"
ci-dry-17,2026-12-25,9d3af0b,.ci/run under env -i,,,,,,,,"clean clone with an empty HOME beside run-33: 11 of 11 steps in 12 min 7 s (function 695 s, replay benches 293 s)"
record-08,2026-12-25,e8e4d25 on main's build,signoff --record (size placement slack routing power clocks sdc exceptions constrained ir),0.667,0.00,0.146,,,1078603,51906,"grid without the vias over the pads' own cuts: ten checks passed; 14 figures written to runs/signoff.csv"
drc-cut-00,2026-12-25,11b63da on main's build,make drc-cut (42 windows; 8 jobs),,,,,24370,,,"release 1.9's GDS: TV2.a 3,820, TV2.b 8,260, Pad.gR 1,400, Pad.kR 10,890 markers of the design at the 10 supply bond pads and 5 VDD pads"
drc-cut-01,2026-12-25,e8e4d25 on main's build,make drc-cut (42 windows; 6 jobs),,,,,0,,,"no marker of the design's shapes in 42 windows; the kit's cells alone raise Pad.d1R, Pad.fR, Pad.kR and metal1_pin_Offgrid; about 73 min beside drc-cut-00"
drc-cut-02,2026-12-25,d2bf286 in a work tree,drc_cut.py --window 512 60 632 310,,,,,2869,,,"release 1.5's GDS at the south-west VDD pad and its bond pad: TV2.a 564, TV2.b 1,076, Pad.gR 140, Pad.kR 1,089"
run-34,2026-12-25,32a2e70,make signoff (clean clone),0.667,0.00,0.146,,0,1078603,64629,"SIGNOFF OPEN: 29 passed; open goals (cell area 1,078,603 against 1,050,000); every own check passes, the cut-window DRC in 42 windows among them; 4,138 s on 8 threads with the cut-window DRC on 6 jobs beside"
ci-dry-18,2026-12-25,32a2e70,.ci/run under env -i,,,,,,,,"clean clone with an empty HOME beside the end of run-34: 11 of 11 steps in 11 min 39 s"
ci-dry-19,2026-12-25,bbf5d8f,.ci/run under env -i,,,,,,,,"clean clone with an empty HOME beside drc-extra-08: 12 of 12 steps in 11 min 8 s (function 592 s, scan shift 316 s, cut-window DRC bad case 40 s)"
drc-extra-08,2026-12-25,32a2e70 on run-34's GDS,signoff --only drc with extra_rules = true,,,,,0,,,"main rules, density and the kit's extra rules passed in 3,076 s on 8 threads; 965 bond-pad markers in black boxes not counted"
defects-04,2026-12-26,16f0eaa and d7fc4a2 with the case in a work tree,replay bench,,,,,,,,"answer_after_unsent in three forms: on release 1.9's RTL the read reaches 0x21 at 30070 before the write at 30250 in each; after the mend it leaves B 67 ticks after the late answer or keeps plane A; 53 of 53 replay cases pass"
record-09,2026-12-26,3e3a686 in a work tree,signoff --record (size placement slack routing power clocks sdc exceptions constrained ir),0.673,0.00,0.145,,,1083999,51970,"first layout of the mended netlist: ten checks passed, but 47.27 mW of workload power against the goal of 47.0 (clock network 13.41 mW); figures not committed"
clock-09,2026-12-26,b3ba224 in a work tree,signoff --only parasitics slack clocks electrical power,0.677,0.00,0.139,,,,,"size-4 cluster buffers: 45.91 mW (clock network 12.14 mW); skew 0.333 ns slow and 0.180 ns fast; insertion 2.233 and 1.000 ns"
record-10,2026-12-26,b3ba224 in a work tree,signoff --record (size placement slack routing power clocks sdc exceptions constrained ir),0.677,0.00,0.139,,,1076030,51970,"the release's layout: ten checks passed; 14 figures written to runs/signoff.csv"
run-35,2026-12-26,9ae5e4b,make signoff (clean clone),0.677,0.00,0.139,,0,1076032,64069,"SIGNOFF OPEN: 29 passed; open goals (cell area 1,076,032 against 1,050,000); every own check passes, the cut-window DRC in 42 windows among them; 4,360 s on 8 threads with the cut-window DRC on 6 jobs and ci-dry-20 beside"
ci-dry-20,2026-12-26,9ae5e4b,.ci/run under env -i,,,,,,,,"clean clone with an empty HOME beside run-35: 12 of 12 steps in 15 min 12 s"
drc-extra-09,2026-12-26,9ae5e4b on run-35's GDS,signoff --only drc with extra_rules = true,,,,,0,,,"main rules, density and the kit's extra rules passed in 3,407 s on 8 threads; 965 bond-pad markers in black boxes not counted"
