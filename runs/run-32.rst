Run-32: release 1.8's build and sign-off
========================================

Commit dc5df45 (the three mends of defects-02, the new chain-end offsets and the stage
``5_6_eco_setup``) was cloned afresh beside the lock and built with ``make signoff`` on 8 threads
into an empty build folder (run-31, 33 min 43 s). Every check passed but two::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 28421, recorded as 28349 (within 0.02)
    SIGNOFF FAIL prospero (not signed off): 28 passed; failed: record; open: goals; ...

The record check read ``runs/signoff.csv`` as release 1.7 left it, and the mended netlist has 72
more excepted endpoints. Record-06 (``signoff run --record`` with size, placement, slack, routing,
power, clocks, sdc, exceptions, constrained and ir on run-31's build) passed its ten checks and wrote
the new figures, which were committed with the pending row's new figure (243c69f). The clone was
then moved to 243c69f, whose sources differ from dc5df45 only in those two files and in the
engineering-change check's bad case, so no stage of the flow ran again, and ``make signoff`` judged
the same database once more (run-32, 30 min 41 s)::

    PASS  mutants      2 of 2 items passed, 1512 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  lvs          25 of 25 items passed, 1808 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 1.0738e+06 (at most 1.05e+06) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN prospero (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every own check passed::

    PASS clock tree: slow insertion 2.492 ns, skew 0.553 ns; fast insertion 1.063 ns, skew 0.217 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.184, 2.914, 2.926 ns; fast 1.358, 1.263, 1.233 ns (limit 1.0 ns)
    PASS scan enable: shift slow 9348 of 9348 timed, setup +4.521, hold +4.177 ns; ...
    PASS hold share: 1025 hold buffers, 9961 um2 of 1073697 um2 of standard cells, 0.93% (limit 8.0%)
    PASS scan shift: 16 chains, 26716 bits checked at the scan-out pins over 3322 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.561%, VSS 0.446% (limit 1.6% of 1.2 V) at 40.90 mW in the core, on build/checks/scan/database.odb
    PASS spares: 78 clusters, 858 spare cells and 156 tie cells, 1.37% of 62457 placed cells

Func setup
----------

A trial on main's build of the merged RTL, before the new stage, read func setup at +0.589 ns
against the goal of +0.640 ns, on one path::

    0.5892 u_core.u_request_tracker.peek_tid[3]$_DFFE_PN0P_ -> u_core.u_request_tracker.event_new[44]$_DFFE_PN0P_
    0.6559 u_core.u_replay_engine.ready[24]$_DFF_PN0_ -> u_core.u_replay_engine.ready[724]$_DFF_PN0_

Its last 0.227 ns were two hold buffers that the capture-mode pass (``5_4_eco_capture``) put on the
D pin, where func setup is not loaded, and the flow's own extraction read the path at +0.564 ns after
``5_5_eco_shift``. A func repair margin of 0.8 ns in ``5_3_eco`` in place of 0.7 did not help (that stage's own
report, on placement estimates, read +0.470 ns against +0.545 ns), since the later passes add the
buffers. Stage ``5_6_eco_setup``
repairs func setup to 0.7 ns after the test modes' passes, without removing any buffer, and then
func hold; the flow then read +0.661 ns, and the trial +0.645 ns.

.. list-table:: Figures of run-32 beside run-30 (release 1.7's RTL)
   :header-rows: 1

   * - Figure
     - run-32
     - run-30
   * - setup, slow, func / shift / capture
     - +0.645 / +2.923 / +1.285 ns
     - +0.649 / +2.754 / +1.276 ns
   * - hold, fast, func / shift / capture
     - +0.142 / +0.140 / +0.140 ns
     - +0.141 / +0.146 / +0.146 ns
   * - insertion, slow / fast
     - 2.492 / 1.063 ns
     - 2.607 / 1.180 ns
   * - skew, slow / fast
     - 0.553 / 0.217 ns
     - 0.404 / 0.228 ns
   * - power over the saturated window, slow; clock
     - 46.80 mW; 13.14 mW
     - 46.55 mW; 13.09 mW
   * - IR drop, functional, VDD / VSS
     - 0.280% / 0.258%
     - 0.288% / 0.269%
   * - cells at synthesis / placed
     - 51,443 / 63,471
     - 51,415 / 63,587
   * - standard-cell area
     - 1,073,827 um2
     - 1,068,440 um2
   * - lines / branches
     - 96.76% / 95.33%
     - 96.75% / 95.29%
   * - mutants, all / control
     - 29 of 30 / 14 of 20
     - 28 of 30 / 14 of 20

The skew at the slow corner rose by 0.149 ns with the new netlist, and its cause was not traced.
Not run on this database: the kit's extra DRC rules, the hand-off views, the whole-run power
(``make power-average``) and the engineering-change sign-off (``make eco-signoff``). The layout
picture and the IR maps in ``doc/`` were drawn from run-32's build.
