views-01: hand-off views and IR maps of run-13's layout
=======================================================

The views were written by ``make views`` from run-13's final database (commit cda921d), read in
place through ``FINAL_DIR``, with the scripts of commit 0ab1854 and four threads. The whole target,
the Verilator build of the order check included, took 5 min 45 s, of which the sessions for the
netlist, the three SDC files and the three corners took under two minutes::

    chain order: 7061 flops in 16 chains
    PASS scan shift: 16 chains, 21505 bits checked at the scan-out pins over 2668 periods with 2 captures, every group clock one edge a period
    PASS scan order: 7061 flops of build/views/prospero_chip.chains in shift order, 18860253 bits checked over 2665 shifts

Chain order
-----------

The trace from each scan-out buffer back to its scan-in pad found 46 scan data pins fed through
buffers or inverter pairs that repair had added, 15 of them through inverters, with no chain left
inverted, and agreed flop for flop with the stitching's order. Every flop lies on its own group's clock, the SPI flops of chain 0 on
the SPI clock selector. Each chain's scan-out pin was found through the test-mode multiplexer of
its transmit port.

The scan shift simulation reads only the header lines of the order file, the lengths and the
scan-in pins, so it cannot see the order of the flops. With flops 200 and 201 of chain 9 swapped,
the simulation alone, run by hand on run-13's scan netlist, still passed::

    PASS scan shift: 16 chains, 21505 bits checked at the scan-out pins over 2668 periods with 2 captures, every group clock one edge a period

The order monitor of ``tests/scan/order_tb.sv`` now samples every listed flop once a period and
checks it against the one before it in the file after every shift. On the same swapped file it
fails at the first shift (``make views-check-bad``)::

    FAIL scan order: chain 9 position 200 (u_core.u_request_tracker.queued_a[180]$_DFFE_PN0P_) holds 0 after shift 1, 1 from u_core.u_request_tracker.queued_b[230]$_DFFE_PN0P_
    FAIL scan order: chain 9 position 202 (u_core.u_request_tracker.queued_a[59]$_DFFE_PN0P_) holds 1 after shift 1, 0 from u_core.u_request_tracker.queued_a[178]$_DFFE_PN0P_

The trace fails as well when the stitching's file carries the same swap (``make views-trace-bad``)::

    chain 9 holds u_core.u_request_tracker.queued_a\[178\]$_DFFE_PN0P_ where stitching put u_core.u_request_tracker.queued_a\[180\]$_DFFE_PN0P_

Parasitics
----------

The first views took every net into the SPEF. The extraction read the pin shapes of the 64
unrouted nets between the bond pads and their pad cells as wire, 1.62 pF on ``clk``, and a
timing run on those views with ``func.sdc`` put the driving cell's edge 2.14 ns late at the pad.
The same run on sign-off's parasitics of run-13, which leave those nets without parasitics, read
the worst paths as below. Commit 0ab1854 leaves the 64 nets out.

=====================================  ==================  ==================  ====================
Slow corner, ``func``                  all nets            pad nets left out   sign-off's SPEF
=====================================  ==================  ==================  ====================
``clk`` pin to the ``clk`` pad pin     2.140 ns            0.297 ns            0.297 ns
``h_txd[3]`` output slack              -0.266 ns           +1.891 ns           +1.780 ns
``spi_miso`` output slack              -1.10 ns            +2.26 ns            +2.26 ns
worst setup slack in ``clk``           -0.266 ns           +0.63 ns            +0.69 ns
input pin capacitance in the Liberty   1.867 pF            0.244 pF            not written
=====================================  ==================  ==================  ====================

The timing model warns that it leaves out path exceptions with ``-through`` or ``-to``, which
are the multicycle paths to the transmit pins. It wrote every supply at the core's voltage, so
the I/O supply's voltage is set from the pad library of the corner.

IR maps
-------

``make ir-maps`` drew the four pictures in ``doc/`` from the voltage files of run-09's full
sign-off (``SIGNOFF_OUT`` naming it) and of run-13's shift analysis (``IR_SHIFT_OUT``)::

    IR map functional VDD: worst 3.35 mV (0.279% of 1.2 V) at (1195.7, 1239.8) um on FILLER_206_1536/VDD, mean 2.20 mV over 134241 pins; 0.349% at 1.25 times the load, within 2%
    IR map functional VSS: worst 3.44 mV (0.287% of 1.2 V) at (1335.8, 1409.9) um on FILLER_252_1828/VSS, mean 2.24 mV over 134230 pins; 0.359% at 1.25 times the load, within 2%
    IR map shift VDD: worst 6.58 mV (0.548% of 1.2 V) at (939.1, 936.9) um on clkbuf_leaf_2__00743_/VDD, mean 2.17 mV over 133772 pins; 0.685% at 1.25 times the load, within 2%
    IR map shift VSS: worst 4.68 mV (0.390% of 1.2 V) at (985.3, 1266.7) um on rebuffer9046/VSS, mean 1.77 mV over 133761 pins; 0.487% at 1.25 times the load, within 2%

A missing voltage file and a file with a short line each stop the maps (``make ir-maps-bad``)::

    FAIL IR map case: no voltage file build/ir-maps-bad/none/VDD.voltage.csv
    FAIL IR map case: line 3 of tests/cases/ir_garbled/VSS.voltage.csv not understood: ['u_b', 'VSS', 'Metal1', '1100.0000', '1003.7800']

Not run
-------

The functional maps rest on run-09's layout, not run-13's, because no full sign-off has run on
the final layout. The LEF was not read back into a top, the Liberty views were not compared with
flat timing of the netlist and SPEF, and the hand-off netlist was not proved equal to the RTL.
The GDS is a copy of the flow's, on which the kit's extra DRC rules have not been run. None of
the new targets runs in CI, which has no routed database.
