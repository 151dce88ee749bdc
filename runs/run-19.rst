run-19: sign-off of the release 1.2 build
=========================================

Commit f634c8d (the release 1.2 replay engine with the design review's fixes, the refill run, the
flow's test-mode ECO on the kit's extraction and the sized output pad drivers, and runs/signoff.csv
as the partial runs with ``--record`` wrote it) was cloned afresh beside the project's other
folders and built with ``make signoff`` on 8 threads into an empty build folder, in 67 min 40 s.
The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 2423 s
    PASS  lvs          25 of 25 items passed, 2665 s
    PASS  drc          3 of 3 items passed, 3482 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prospero: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check met both bars, 26 of 30 over all modules and 15 of 20 in control logic. The draw
of the new engine left one survivor in it (mutant 94, the building set's duplicate check at its
three oldest places held off), which the refill run now catches. The route and final DEF of the
build equal those of the work tree's build that the partial runs recorded, byte for byte.

The project's own checks on the same database::

    PASS clock tree: slow insertion 2.085 ns, skew 0.283 ns; fast insertion 0.916 ns, skew 0.129 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.321, 3.126, 2.969 ns; fast 1.399, 1.355, 1.280 ns (limit 1.0 ns)
    PASS hold share: 629 hold buffers, 6060 um2 of 969138 um2 of standard cells, 0.63% (limit 8.0%)
    PASS scan shift: 16 chains, 24916 bits checked at the scan-out pins over 3094 periods with 2 captures, every group clock one edge a period
    PASS xcheck: no control or data output unknown for 2000 cycles after the sweep, which ended 258 cycles after the release
    PASS IR drop shift: VDD 0.437%, VSS 0.373% (limit 1.6% of 1.2 V) at 36.70 mW in the core

Three layouts of the same netlist came before it in the work tree. The first, with release 1.1's
flow, met every slack but gave less margin than release 1.1 in two places: hold in ``shift`` and
``capture`` at the fast corner fell to +0.032 ns, on the scan paths from the SPI flops (clocked
through their own multiplexer) into egress flops behind a group tree's clock gate, and setup in
``shift`` at the slow corner fell to +2.087 ns, on the scan-out path of chain 14 through its
transmit multiplexer and a one-size inverter into the wire to the ``b_txd[6]`` pad. The flow's
placement estimate read that hold 0.07 ns better and that setup 0.7 ns worse than sign-off.
Sizing the inverter or buffer before each output pad to size 4 in the shift ECO pass took shift
setup to +2.744 ns; a hold margin of 0.15 ns in the test modes gave only +0.047 ns, and one of
0.25 ns added about 7,000 hold buffers and was dropped. Timing the test modes' ECO passes on the
kit's extraction of the routed wires instead of the placement estimate found the hold paths as
sign-off does and repaired them with 289 buffers, to +0.131 ns.

=====================================  ===========================  ===========================
Figure                                 run-18 (release 1.1)         run-19 (release 1.2)
=====================================  ===========================  ===========================
Setup slack, func / shift / capture    +0.139 / +2.292 / +0.896 ns  +0.524 / +2.763 / +1.262 ns
Hold slack, func / shift / capture     +0.028 / +0.075 / +0.074 ns  +0.061 / +0.131 / +0.131 ns
Clock slew at registers                53.7 ps                      54.9 ps
Power, func workload                   68.6 mW (clock 18.1 mW)      63.3 mW (clock 16.9 mW)
Static IR drop, func workload          0.38% (4.6 mV)               0.34% (4.1 mV)
Cells at synthesis, placed             58,299, 69,042               47,662, 56,980
Cell area, utilization after routing   1,103,464 um2, 59.9%         969,263 um2, 60.1%
Core                                   1,669.92 x 1,670.76 um       1,597.44 x 1,598.94 um
Wire length                            4.96 m                       3.92 m
Router violations, DRC markers         0, 0                         0, 0
Line and branch coverage               97.9%, 96.6%                 97.7%, 96.4%
Mutants, all / control                 26 of 30, 14 of 20           26 of 30, 15 of 20
Bench time (runs)                      25.5 s (8)                   24.4 s (9)
=====================================  ===========================  ===========================

The thinnest margins are hold in ``func`` at the fast corner (61 ps, from a host ingress byte
register into a replay bank's inputs) and setup in ``func`` at the slow corner (524 ps, from the
replay engine's building set to a plane set, the copy at the end of a refill or a scan). The
release run on the same build is release-3.
