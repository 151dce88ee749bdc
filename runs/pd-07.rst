pd-07: layouts of the failover fixes
====================================

Three layouts of release 1.3's RTL were built in work trees with ``make gds`` on eight threads,
each in a build folder of its own, and judged by partial sign-off runs (``--only slack,electrical``
and the like). Each full flow took under three minutes to GDS.

The first draft of the fixes (commit af59b69, a scope map cleared at each scope start) gave a core
of 1,618 um and met setup with +0.752 ns, but hold in ``func`` at the fast corner fell to
+0.023 ns, below release 1.1's +0.028 ns::

    Startpoint: u_core.u_replay_engine.scan_pointer[3]$_DFFE_PN0P_
    Endpoint: u_core.u_tracker_ram.u_macro
    ...  ^ u_core.u_tracker_ram.u_macro/A_ADDR[3] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                        0.0234   slack (MET)

The design after the review (5191ecd, two maps of 256 failed paths) made the core 1,630 um, and
the grid stage stopped::

    Error: grid.tcl, 148 no place for the VSS pad strap near x 2028.0 clear of the other net

The strap of the south-east VSS pad searched 30 um each way from the pad's centre for a place
5 um clear of the VDD straps of the core, which reach the ring through the band where the pad
straps run. With the larger core a VDD strap stood just beside the pad's centre, and the nearest
clear place lay 32 um off. The search now reaches half a pitch of the core's straps (75 um) each
way, which always finds a gap between two of them; the strap stands at x 1,996 um, inside the
pad, and the sign-off configuration's VSS feed points moved with it (1,246 and 1,996 um). With the
grid built, hold in ``func`` at the fast corner was +0.021 ns, now into a replay bank's data input
from a plane B ingress byte register, and setup +0.647 ns.

Cause and fix of the hold. The functional ECO pass timed the routed wires by the placement
estimate, which read these paths into SRAM inputs 0.04 to 0.1 ns better than sign-off's extraction
(the test modes' passes already used the kit's extraction since pd-06). The functional pass now
extracts the routed wires by the kit's rules too. On the final RTL (9fdc254, with row J7's fix) it
inserted 118 hold buffers and raised hold in ``func`` to +0.132 ns at the fast corner, while setup
in ``func`` fell from +0.647 to +0.564 ns, since the extraction also reads setup nearer to
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - af59b69
     - 5191ecd
     - 9fdc254 (recorded)
   * - core
     - 1,618 um
     - 1,630 um
     - 1,629 um
   * - setup, func / shift / capture
     - +0.752 / +2.771 / +1.244 ns
     - +0.647 / +2.731 / +2.449 ns
     - +0.564 / +2.671 / +1.283 ns
   * - hold, func / shift / capture
     - +0.023 / +0.132 / +0.132 ns
     - +0.021 / +0.120 / +0.120 ns
     - +0.130 / +0.130 / +0.130 ns

The last layout's figures were written into runs/signoff.csv by a partial run with ``--record``
(size, placement, routing, slack, power, bench, sdc, exceptions, constrained), and its route and
final DEF equal those of run-20's clean build byte for byte. Setup in ``shift`` (+2.671 against
release 1.2's +2.763 ns) runs from chain 15's last flop, a functional register with five loads,
through its scan-out buffer and the transmit multiplexer to the ``b_txd[7]`` pad, and was left.
