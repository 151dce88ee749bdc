scanen-01: scan_en timed in the test modes
==========================================

Until this change ``shift.sdc`` and ``capture.sdc`` held ``scan_en`` by case analysis, at 1 and at 0.
Its own change was then timed in no mode: not its buffer tree to the ``SCE`` pins of the 8,735 scan flops and 530 clock gates, not the latches of the three clock switches, and not the paths from a delayed group's last shift edge into the undelayed capture edge.
Both files now give ``scan_en`` the tester's input delay of 16 to 18 ns and keep case analysis only on each switch's unused branch (commit fcf35a0).

Everything below was run on release 1.5's layout (run-26, commit d2bf286), copied into the build folder with sign-off's parasitics of that layout.
The flow was not run again, so the layout is the one that the old constraints repaired.

Sign-off
--------

``signoff run signoff/prospero.toml --only slack,constrained,exceptions,sdc,clocks`` was run on 4 threads against that layout twice, from exports of commit e121f86 (before) and fcf35a0 (after), each with its own output folder.
Before, all five checks passed (SIGNOFF PARTIAL).
After, slack, constrained, exceptions and sdc pass, and clocks fails::

    PASS  slack        57 of 57 items passed, 200 s
            pass setup/shift/slow_1p08V_125C: 0.018547 ns (at least 0), scan_en to u_core.u_a_rx.sample_data[3]$_DFFE_PP_/SCE
            pass setup/capture/slow_1p08V_125C: 0.018547 ns (at least 0), scan_en to u_core.u_a_rx.sample_data[3]$_DFFE_PP_/SCE
    FAIL  clocks       15 of 18 items passed, 383 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 5.7615 ns (at most 0.75), u_core.u_spi_slave.command_address[8]$_DFFE_PN0P_/CLK at 2.306, mean 8.068; 8703 of 8703 port registers over

.. list-table:: Worst slack of the test modes in sign-off, in ns
   :header-rows: 1
   :widths: 28 18 18 36

   * - Item
     - Before
     - After
     - Worst path after
   * - setup, ``shift``, slow / typical / fast
     - +2.956 / +7.342 / +7.206
     - +0.019 / +2.859 / +4.410
     - ``scan_en`` to ``SCE`` of a group 0 flop
   * - hold, ``shift``, slow / typical / fast
     - +0.432 / +0.251 / +0.147
     - +0.432 / +0.251 / +0.147
     - unchanged, a chain link in ``u_route_lookup``
   * - setup, ``capture``, slow / typical / fast
     - +1.406 / +3.533 / +4.674
     - +0.019 / +2.859 / +4.410
     - ``scan_en`` to ``SCE`` of a group 0 flop
   * - hold, ``capture``, slow / typical / fast
     - +0.431 / +0.248 / +0.147
     - +0.431 / +0.248 / +0.147
     - unchanged
   * - port skew, ``shift``, slow
     - no port register held
     - 5.762 (8,703 of 8,703 over)
     - every scan flop reaches a port path through ``SCE``

The ``scan_en`` tree of this layout is a chain of 22 buffers and inverters behind the pad, 8.5 ns from the pin to the deepest ``SCE`` pin at the slow corner, so the setup of group 0, whose clock is undelayed in both modes, has only 18 ps left.
It passes, but the flow's test-mode passes now see these paths and will repair them to their margins (1.4 ns in ``capture``, 2.9 ns in ``shift``) in the next build.

The port skew fails because every scan flop is now a register on a port path in ``shift``, where the groups are clocked apart by design.
The only list of registers freed from that check frees them in every mode, and 55 of the flops are the ``clk`` port registers of ``func``, so the item stands in ``signoff/pending`` with ``tool:`` and the scan-enable check stands in for it.

With the row in ``signoff/pending``, ``--only clocks`` on the same layout ends ``OPEN  clocks  15 of 18 items passed`` and SIGNOFF PARTIAL.

The record check will differ at the next whole sign-off, because the timed endpoints rose from 50,717 to 69,259 and the exceptions fell from 28 to 26 (the two case analyses on ``scan_en``).
``runs/signoff.csv`` was not renewed here.

Scan-enable check
-----------------

``make scan-enable`` with ``CHECK_DB`` on the copied ``prospero_chip.odb`` and ``CHECK_SPEF_DIR`` on the copied parasitics::

    FAIL scan enable: shift slow 9271 of 9271 timed, setup +0.018, hold +3.390 ns; shift fast 9271 of 9271 timed,
      setup +4.413, hold +3.312 ns; capture slow 9271 of 9271 timed, setup +0.018, hold +3.585 ns; capture fast 9271
      of 9271 timed, setup +4.413, hold +3.312 ns; last shift edge to capture edge, setup slow +7.594 ns, fast
      +11.600 ns, least low phase of a group clock before it slow -0.242 ns, fast 7.171 ns (at least 0)
    scan enable capture slow: last shift edge to capture edge, setup +7.594 ns from
      u_core.u_a_egress.u_reader.fill_pending[0]$_DFFE_PN0P_/Q to u_core.u_a_egress.u_reader.g_next_word[0].value[20]$_DFF_P_/D,
      group 3 11.021 ns behind the pad's copy
    scan enable capture slow: least low phase before the capture edge -0.242 ns at u_core.u_host_merge.pointer[2]$_DFFE_PN0P_/CLK,
      0.635 ns without derates at u_core.u_replay_store.grant_stage2[2]$_DFF_PN0_/CLK

Every scan-enable endpoint is timed and met in both modes at both corners, and so are the paths from the last shift edge.
The check fails on the low phase of group 3's clock before the capture edge at the slow corner.
Each stagger step's delay cells fall more slowly than they rise, so over three steps the last delayed pulse of group 3 ends about 1.25 ns later than half a period after its rise, and only 0.635 ns before the undelayed capture edge without derates.
With the late derate on that fall and the early one on the rise, the two pulses meet, and the OR of the switch can join them, which would cost group 3 its capture edge.
The figure takes no credit for the path that both edges share (pad, trunk, multiplexer and group tree), which is worth about 0.1 to 0.2 ns, so it stays near zero at best.
It stands in ``signoff/pending`` under ``scan-enable``.
A fix lies in the switch or in the tester's timing of the capture cycle, and neither was made here.

Bad case
--------

``make scan-enable-bad`` puts eight ``sg13g2_dlygate4sd3_1`` between the ``scan_en`` pad and its tree in the checker's copy, 5.36 ns at the slow corner::

    checks/scan_enable.tcl failed on tests/cases/scan_enable_slow_net.tcl, as it must:
    FAIL scan enable: shift slow 9271 of 9271 timed, setup -5.260, hold +7.975 ns; shift fast 9271 of 9271 timed,
      setup +2.235, hold +5.262 ns; capture slow 9271 of 9271 timed, setup -5.260, hold +8.171 ns; capture fast 9271
      of 9271 timed, setup +2.235, hold +5.262 ns; ...

Not run
-------

The typical corner is timed by sign-off only, not by the check.
The layout was not rebuilt with the new constraints, so the repair of the ``scan_en`` tree in the flow's test-mode passes is untried.
``make checks-selftest-layout`` was run for the new bad case alone, and the other own checks were not run again.
The scan shift simulation gives every delay cell one delay for both edges, so it does not show the low phase above.
