timing-01: the ECO pass against sign-off, the clock skew of release 1.3, and a func setup repair
===============================================================================================

All readings below are on release 1.3's routed database rebuilt from 40a445f, whose placement and
wiring equal run-21's (the DEF's components and nets are identical), at the slow corner for setup
and the fast corner for hold. Sign-off's figures are run-21's unless a row names another run.

spi_miso in the ECO pass
------------------------

The functional ECO pass (5_3_eco) read ``spi_miso`` at -1.037 ns, and a session that times the
final database the same way reads it at -1.081 ns. Sign-off reads the same path at +2.247 ns. The
launch edge, the output budget and the derates are the same in both, because both take them from
the func constraints. The difference lies in the two nets from the pins to the pads. The router's
own extraction gives each net between a pad and its bond pad about 1.62 pF, taken from the pin
shapes of the pad and the bond pad cells. These nets have no routed wire, and sign-off's
extraction leaves them without parasitics, so only the pad's own pin load and the board load
count there. The functional pass has read the routed wires by this extraction since release 1.3,
and by the placement estimate before, which is why the port first failed there in release 1.3.
Where ``ECO_SPEF_DIR`` names a sign-off run, the pass reads sign-off's parasitics instead and
agrees with it.

.. list-table:: spi_miso setup at the slow corner, ns
   :header-rows: 1

   * - Piece
     - ECO session
     - Sign-off
   * - launch, falling edge of ``spi_sclk``
     - 50.000
     - 50.000
   * - board driver into the ``spi_sclk`` pad (net load 1.854 and 0.233 pF)
     - 1.816
     - 0.246
   * - input pad ``u_pad_spi_sclk``
     - 2.318
     - 0.820
   * - trunk, SPI clock multiplexer, tree and inverter to ``miso_out``
     - 1.457
     - 1.491
   * - clock to output of ``miso_out`` and two inverters
     - 0.495
     - 0.495
   * - output pad into 11.62 and 10.00 pF
     - 4.756
     - 4.470
   * - arrival
     - 60.851
     - 57.523
   * - required, 100 less 0.23 uncertainty less 40 budget
     - 59.770
     - 59.770
   * - slack
     - -1.081
     - +2.247

Sign-off reads the port no kinder than the specification's 40 ns budget. It counts the board
driver's delay into the ``spi_sclk`` pad and 0.23 ns of uncertainty, neither of which the budget
asks for, and meets the budget by 2.247 ns. Neither reading has a trustworthy figure for the bond
pad's own capacitance. From the two readings, each picofarad on both pad nets costs 1.89 ns on the
clock input and 0.18 ns on the output, so the margin lasts up to about 1.1 pF on each.

The same pad nets also slow the ``clk`` input in the ECO pass by about 1.8 ns. That cancels on
register paths, but it moves every port path. On register paths the pass differs from sign-off
only in the wire capacitance, which sign-off takes 1.12 times the extraction at the slow corner
and 0.88 times at the fast one. The worst ``func`` path (``u_b_egress_ram.read_data[23]``) reads
+0.348 ns in the session against +0.254 ns with sign-off's parasitics. The buffer ``max_cap16041``
sees 144.5 against 154.8 fF (0.741 against 0.769 ns), its wire 0.029 against 0.060 ns, and the
clock branches differ by 0.025 ns.

A timing setup for the ECO session was written that keeps sign-off's own parasitics on every net
that the ECO leaves alone and takes the router's extraction, with the pad nets left bare and the
capacitance scaled 1.12 and 0.88, only on the nets that the ECO routes again. An extraction alone,
corrected in that way, was tried first. On the database before fill it came within 6 ps of
sign-off in ``func`` but read the ``shift`` and ``capture`` port paths 0.12 ns off (+2.887 and
+1.154 ns), because sign-off counts 20 ohm for each via cut and reads the wide clock trunk at 1,320
ohm where the router's extraction gives 300. Taking the LEF's resistances overshot by 0.2 ns the
other way. On the final database the metal fill adds about 9% of wire capacitance to the router's
extraction, which sign-off ignores.

.. list-table:: worst slack per mode, ns (setup slow / hold fast), on the final database
   :header-rows: 1

   * - Mode
     - Sign-off
     - ECO pass as it stands
     - With the timing setup
   * - func
     - +0.251 / +0.134
     - -1.081 / +0.160
     - +0.254 / +0.134
   * - shift
     - +2.768 / +0.131
     - +0.688 / +0.139
     - +2.778 / +0.132
   * - capture
     - +1.259 / +0.131
     - -0.735 / +0.139
     - +1.260 / +0.132

Clock skew
----------

The project's clock tree check gives 0.283 ns at the slow corner on release 1.2 (f634c8d rebuilt,
with parasitics from a sign-off run of that build) and 0.444 ns on release 1.3, the same figures as
run-19 and run-21. Arrivals in the table count from the ``clk`` port.

.. list-table:: skew at the slow corner, ns
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - latest clock pin, late arrival
     - 2.382, ``u_b_ingress`` byte 5 of buffer 1
     - 2.472, ``u_request_tracker.event_health_op[5]``
   * - earliest clock pin, early arrival
     - 1.968, ``u_host_merge.refusal[120]``
     - 1.899, ``u_a_egress_ram`` clock pin
   * - earliest SRAM clock pin
     - 2.002, ``u_health_ram``
     - 1.899, ``u_a_egress_ram``
   * - SRAM clock pins, early arrival
     - 2.002 to 2.090
     - 1.899 to 2.151
   * - shared trunk derate taken off
     - 0.131
     - 0.129
   * - skew over registers alone
     - 0.283
     - 0.336
   * - skew
     - 0.283
     - 0.444

The rise of 0.161 ns has two parts. The clock pins of three SRAMs on the north and east edges
(``u_a_egress_ram``, ``u_b_egress_ram``, ``u_health_ram``) now hang on short branches. Plane A's
egress SRAM has four tree buffers after its group selector, against six in release 1.2, and its
clock arrives 0.069 ns before release 1.2's earliest pin. At the other end, the latest register
(``event_health_op[5]`` in group 0, eight buffers after its selector) arrives 0.090 ns later than
release 1.2's latest. The tree script and its settings are unchanged since release 1.2 (``-max_skew
0.25``), so both come from the new placement and the 539 added scan flops. For the next base layout
the SRAM clock pins should be balanced against the registers, by giving the tree builder the
SRAMs' branches at the registers' depth or by a check after the tree that pads any SRAM branch more
than 0.1 ns early. Registers alone would then give about 0.34 ns.

Func setup repair prototype
---------------------------

The cause of the worst ``func`` path is a load repair buffer of size 1 at the SRAM's output pin
(x 1,933 um) that drives 155 fF of wire to the read-data logic at x 1,204 to 1,231 um. Bit 24
(``max_cap16042``, 143 fF) is the same case. A buffer of size 8 in place did not fit, because a tie
cell stands beside each driver, and a buffer of size 2 was the largest that did.

The prototype script finds, on every path below +0.524 ns, each buffer of size 1 or 2 that drives
more than 0.1 pF. It removes the fillers and the metal fill, holds every cell of the release in
its site, places a new buffer of size 8 beside each such driver to take over its wire, routes the
four changed nets again on Metal2 to Metal5 and lays the fillers. The placer moved only the two new
buffers (47.2 um2 of movable cells, at most 9.5 um), and the router finished with no violation. The
script is not kept in the repository.

.. list-table:: worst slack per mode, ns (setup slow / hold fast), sign-off slack and electrical checks
   :header-rows: 1

   * - Mode
     - Release 1.3 (run-21)
     - Repair
     - Release 1.2 (run-19)
   * - func
     - +0.251 / +0.134
     - +0.322 / +0.134
     - +0.524 / +0.061
   * - shift
     - +2.768 / +0.131
     - +2.768 / +0.131
     - +2.763 / +0.131
   * - capture
     - +1.259 / +0.131
     - +1.259 / +0.131
     - +1.262 / +0.131

``read_data[23]`` rose from +0.251 to +0.919 ns and ``read_data[24]`` from +0.325 to +0.898 ns.
The ECO session with the timing setup read the repaired layout at +0.321 ns against sign-off's
+0.322 ns. Every slew, load and fanout passed in all modes. The ``func`` setup is now held by twelve
endpoints below +0.524 ns that the prototype does not repair:

.. list-table:: paths that hold the repaired layout below +0.524 ns
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack, ns
   * - ``u_replay_engine.building[432]``
     - ``u_replay_engine.candidate_issue[1]``
     - +0.322
   * - ``u_replay_engine.head_clear[0]``, ``[1]``
     - ``u_replay_engine.plane``
     - +0.466, +0.469
   * - ``u_dup_filter.health_op[12]``, ``new_state_q[0]``
     - ``core_phase[1]``
     - +0.470, +0.489
   * - ``u_replay_engine.ready[579]``, ``[907]``, ``[909]``, ``[212]``, ``[908]``, ``[211]``, ``[356]``, ``[358]``
     - ``u_replay_engine.plane``
     - +0.479 to +0.523

On the first of these a NOR gate of size 1 (``_049243_``) drives 108 fF in 1.23 ns. The paths
from ``plane`` pass several gates of size 1 that each drive 30 to 55 fF. Sizing those cells within
the placement was not tried, so whether the frozen placement can reach +0.524 ns is still open.

Not run
-------

On the repaired layout only the sign-off checks slack and electrical were run. Placement, routing,
antennas, DRC, LVS, equivalence, power and IR drop were not run, and the GDS was left as release
1.3's. The metal fill was removed for the repair and not laid again, so the ECO flow must run its
fill stage afterwards. The timing setup was compared with sign-off on the final database and on
this one repair, and not on an ECO that routes many nets.

What the change took over
-------------------------

The change's repair stage (5_7_repair) reads its timing through ``flow/eco_parasitics.tcl``, the
extraction alone with the pad nets left bare and the capacitance scaled 1.12 and 0.88, since a
clean build has no sign-off parasitics of release 1.3 to start from. It repairs ``func`` setup
only, where that reading came within 6 ps of sign-off here. On the change's layout it read
+0.634 ns where sign-off (run-22) read +0.657 ns, 23 ps apart. Its readings of ``shift`` and
``capture`` stay about 0.12 ns off for the via and trunk resistances above, and the change repairs
neither mode. The prototype's buffers of size 8 beside weak drivers became the first step of that
stage, and sizing in place its second (eco-01). Release 1.3's own ECO stages keep their extraction
as it was, because release 1.3's scripts stay as they were released.
