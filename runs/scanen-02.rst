scanen-02: scan_en bounded from its pin in shift
================================================

In scanen-01 ``scan_en`` took the tester's input delay in both test modes, and sign-off's clock check failed on port skew in ``shift``: every scan flop became a register on a port path, and the four groups lie up to 5.76 ns from the mode's mean arrival by design.
``shift.sdc`` now bounds the change from the pin instead, ``set_max_delay 7.0`` and ``set_min_delay -16.0`` from ``scan_en``, and the timer adds each endpoint's clock latency to both bounds, so the checks are those of an input delay of 16 to 18 ns (document Timing constraints, section Scan enable).
``capture.sdc`` keeps the input delay, because all groups are undelayed there.

The run took commit d48fe15 with that one change of ``shift.sdc`` (committed as 2525a13 together with the 10 ns high phase of the scan clock, which was not in this run) on release 1.5's layout and sign-off parasitics (run-26), and ran ``signoff run signoff/prospero.toml --only slack,clocks,sdc,constrained,exceptions`` on 4 threads with its own output folder::

    PASS  slack        57 of 57 items passed, 148 s
    PASS  clocks       15 of 15 items passed, 286 s
    PASS  sdc          34 of 34 items passed, 286 s
    PASS  exceptions   3 of 3 items passed, 286 s
    PASS  constrained  26 of 26 items passed, 295 s
    figures: period_ns=7.5 setup_slack_ns=0.018547 hold_slack_ns=0.14654 timed_endpoints=69260 exceptions=28 excepted_endpoints=28188 max_delays_ns=14.5 multicycles=14

The shift report shows the bound with the latency of the endpoint's clock added, for example at a group 0 flop: the ``max_delay`` of 7.000 ns, the ``scan_clk`` edge and its tree to 9.234 ns at the ``clkbuf_7_3`` leaf, and the library setup time below it.
The worst setup of ``scan_en`` is the same +0.018 ns in both modes, on the chain of 22 cells that placement's repairs built while ``scan_en`` was constant (design review row N2).
The port skew row of ``signoff/pending`` was removed with this change.

Not checked: the scan-enable check was not run on this change, the layout was not rebuilt, and the typical corner of the check was not read.
