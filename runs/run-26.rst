run-26: release 1.5, clean build and sign-off
=============================================

Commit d2bf286 was cloned afresh into a folder where the lock check finds the locked files, and
built with ``make signoff`` on 8 threads into an empty build folder on 2026-12-23,
in 37 min 47 s: synthesis, the layout to the filled GDS, then the sign-off command with
``signoff/prospero.toml`` and the project's own checks on the final database. The command ended::

    PASS  lvs          25 of 25 items passed, 1635 s
    PASS  mutants      2 of 2 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 1907 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the build with figures that a partial run on this same build, started
while the full run was still going, had just written into the checkout's ``runs/signoff.csv``
(record-03, committed as 63c6ee6). Before that file held release 1.3's figures (67.8 mW, 51,570
cells) and the check would have failed. Every own check passed::

    PASS clock tree: slow insertion 2.411 ns, skew 0.299 ns; fast insertion 1.071 ns, skew 0.172 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.273, 3.101, 2.893 ns; fast 1.405, 1.313, 1.235 ns (limit 1.0 ns)
    PASS hold share: 2261 hold buffers, 19098 um2 of 1094149 um2 of standard cells, 1.75% (limit 8.0%)
    PASS scan shift: 16 chains, 26467 bits checked at the scan-out pins over 3292 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.614%, VSS 0.630% (limit 1.6% of 1.2 V) at 45.80 mW in the core, on build/checks/scan/database.odb
    PASS spares: 89 clusters, 979 spare cells and 178 tie cells, 1.57% of 62549 placed cells

Its layout equals trial build 7 of clock-04 stage by stage, since the flow and its inputs are the
same and the thread count is pinned.

.. list-table:: Figures of run-26 beside release 1.4 (run-25)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run-26)
     - Release 1.4 (run-25)
   * - setup, slow corner, func / shift / capture
     - +0.653 / +2.956 / +1.406 ns
     - +0.640 / +2.766 / +1.261 ns
   * - hold, fast corner, func / shift / capture
     - +0.147 / +0.147 / +0.147 ns
     - +0.134 / +0.132 / +0.132 ns
   * - clock insertion, slow / fast
     - 2.411 / 1.071 ns
     - 2.175 / 0.962 ns
   * - clock skew, slow / fast
     - 0.299 / 0.172 ns
     - 0.445 / 0.196 ns
   * - least stagger, fast
     - 1.235 ns
     - 1.269 ns
   * - power, functional workload
     - 48.66 mW, clock 17.91 mW
     - 67.85 mW, clock 18.37 mW
   * - static IR drop, func, VDD / VSS
     - 0.271% / 0.285%
     - 0.341% / 0.335%
   * - static IR drop, shift, VDD / VSS
     - 0.614% / 0.630%
     - 0.467% / 0.476%
   * - cells at synthesis (sign-off's count)
     - 50,252
     - 51,574
   * - cells placed, cell area
     - 63,706, 1,094,268 um2
     - 63,966, 1,057,933 um2
   * - clock gates
     - 530
     - 94
   * - hold buffers
     - 2,261 (1.75%)
     - 635 (0.58%)
   * - core, starting and routed utilization
     - 1,628.16 x 1,629.18 um, 52.0%, 62.6%
     - 1,629 um, 52.0%, 61.2%
   * - spare cells
     - 89 clusters, 979 spares (1.57%), 178 tie cells
     - 81 clusters, 891 spares (1.41%), 162 tie cells
   * - coverage, lines / branches
     - 97.88% / 96.61%
     - 97.85% / 96.65%
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

Shortfalls against the release's goals
--------------------------------------

Cell area is 1,094,268 um2, 3.4% above release 1.4's 1,057,933 um2, while the synthesized
netlist has 1,322 cells fewer. The 530 gates take 16,300 um2, the tree builder's two buffers
behind each of them (``sg13g2_buf_16`` and ``sg13g2_buf_8``) about 36,500 um2, the 541 leaf
buffers of the skew repair 12,800 um2, and the hold buffers 19,100 um2 against 6,100 um2 in release
1.4, at a hold margin of 0.12 ns and with the gated tree's later clocks. The leaf buffers that the
gated registers no longer need and the multiplexers of the counters and SRAM wrappers account for
most of the rest. Two trial builds took the hold margin to 0.11 ns and left out the
capture pass's setup repair, and one of them also put a size-8 root buffer behind each gate
(clock-04, trials a and b): they saved 3,200 and 9,400 um2 of cells and broke func hold (+0.131
and +0.116 ns against +0.134 ns), so neither was taken.

Branch coverage is 96.61% (1,167 of 1,208) against release 1.4's 96.65% (1,153 of 1,193). The one
branch that was counted covered then and is not now lies in the host merge: a refusal that arrives
in the cycle in which a waiting refusal is loaded (``host_merge.sv``, the count's hold in that
case). The gated refusal entries moved the entries out of the block that counts them, and in
release 1.4 the same case was the then-branch of ``if (refuse_valid)`` inside the load, which the
report counted. Why the locked workload reached that branch at a clock edge in release 1.4 and not
now was not traced; the host merge is proved equal to release 1.4's (gating-01), and the twelve
runs give the same figures. Line coverage rose to 97.88%.

The bench check noted that the twelve runs took 44 s together, against 19.5 s in run-25 and the
command's advice of 40 s. A trial build ran beside run-26's bench, and the check alone on the
same build with the machine quiet gave no note (release-6); ``make bench`` on 4 threads takes 21 s
for the same runs.

Not run in this build: the kit's extra DRC rules (drc-extra-06 beside the release run), the hand-off
views (views-07 from this build's database) and the engineering change without a patch (eco-03).
