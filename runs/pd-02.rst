pd-02: every chain end listed as clocked apart
==============================================

After pd-01, ``signoff/prospero.toml`` lists all 32 chain ends of the final layout under
``[[timing.offset]]``, one entry for each shift-clock group, with the group's stagger as the
reason. Group 0's entry holds ``u_spi_slave.miso_out``, which leads chain 0 because it is the only
flop on the falling edge and only the front of a chain gives it a whole shift stage. The layout is
the one of pd-01, which equals run-13's.

Partial sign-off, ``--only clocks,slack,structure,sdc,constrained,exceptions``::

    PASS  slack        57 of 57 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 649 s
    PASS  constrained  26 of 26 items passed, 650 s
    PASS  clocks       15 of 15 items passed, 650 s
            note: 32 listed registers are not held to the mean arrival
            note: nothing fails under the pending row prospero:clocks:port_skew/shift/* in signoff 1.6d: remove the row if its fault is mended
    PASS  sdc          34 of 34 items passed, 651 s
    SIGNOFF PARTIAL prospero (not signed off): 6 passed; not run: lock, design, ...

The pending row of the shift port skew is removed.

==============================================  ===================  ===================
Item                                            run-13               pd-02
==============================================  ===================  ===================
port skew, ``shift``, slow                      5.716 ns, 5336 over  no register held
port skew, ``func``, ``clk``, slow              0.038 ns, 55 held    0.038 ns, 55 held
port skew, ``func``, ``spi_sclk``, slow         0.556 ns, 5 held     0.014 ns, 4 held
port skew, ``capture``, slow                    0.440 ns, 5363 held  0.440 ns, 5331 held
setup slack, worst mode                         +0.687 ns            +0.687 ns
hold slack, worst mode                          +0.053 ns            +0.053 ns
==============================================  ===================  ===================

All 55 port registers of ``clk`` are still held in ``func``. The SPI port skew in ``func`` now
holds four registers: ``miso_out`` is listed and so is no longer held, and its figure of 0.556 ns
against 3 ns in run-13 is the last reading of it. Its setup and hold to ``spi_miso`` are still
timed (output setup at the fast corner is +6.570 ns).

Not run here: the decks, LVS, the function checks and the rest of the timing group, which the
layout of run-13 passed or failed as recorded there.
