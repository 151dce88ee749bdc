pd-01: shift port skew with the chain ends of groups 1 to 3 listed
===================================================================

Every run since run-07 failed the port skew of the clock check in ``shift``, and the pending list
held it as a fault of the command. On the layout of run-13 it read::

    fail port_skew/shift/slow_1p08V_125C/scan_clk: 5.7159 ns (at most 0.75), u_core.u_spi_slave.held_address[1]$_DFFE_PN0P_/CLK
         at 2.01, mean 7.726; 5336 of 5336 port registers over

A timer session on that layout with ``shift.sdc`` and sign-off's slow parasitics listed the
registers on the shift-mode port paths. There were three kinds:

=============================================================  ==========
Paths                                                          Registers
=============================================================  ==========
``rst_n`` to the reset pins, timed as a tester input           5,333
scan-in pins to the first flop of each chain                   16
last flop of each chain to its scan-out pin                    16
functional transmit registers and ``miso_out`` to the 12       12
outputs that carry no scan data
=============================================================  ==========

In test mode ``rst_n`` clears every flop directly, so the tester must hold it high while it
shifts. ``shift.sdc`` now says so by case analysis, and ``capture.sdc`` still times it. The twelve
outputs without scan data are not strobed in shift, so ``shift.sdc`` cuts the paths to them. The
same session then found exactly the 32 chain ends.

The stitching now keeps functional port registers (the 60 registers at either end of a path that
``func.sdc`` times from a clocked input or to an output) off both ends of every chain. On this
placement the chains came out exactly as in run-13, because only one end was such a register:
``u_spi_slave.miso_out``, the only falling-edge flop, which must lead chain 0. The layout was
rebuilt from the stitching to the GDS, and every stage from the stitching on wrote the same DEF as
run-13.

This run listed the 24 chain ends of groups 1 to 3 under ``[[timing.offset]]`` and left group 0
out, expecting group 0 to be held to a mean of its own. Partial sign-off,
``--only clocks,slack,structure,sdc,constrained,exceptions``::

    fail port_skew/shift/slow_1p08V_125C/scan_clk: 5.4797 ns (at most 0.75), u_core.u_a_egress.u_reader.current_tid[6]$_DFFE_PN0P_/CLK
         at 2.246, mean 7.726; 8 of 8 port registers over
    note: 24 listed registers are not held to the mean arrival

The mean stayed at 7.726 ns with 8 registers held, as it had been with 5,336, so it is taken over
every clock pin of the mode, listed or not. Every chain end in ``shift`` therefore has to be
listed, group 0's too, which run pd-02 does. Slack (57 of 57), the SDC checks, the constrained
paths, the exceptions and the structure check passed with the new constraints.
