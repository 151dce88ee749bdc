Timing constraints
==================

Prospero-RPM is timed in three modes, each from its own SDC file in ``constraints/``.
``func.sdc`` times the core clock ``clk`` and the SPI clock ``spi_sclk`` against the board, ``shift.sdc`` times the staggered scan shift, and ``capture.sdc`` times the capture cycle with every group on the undelayed scan clock.
Each file sets its clocks first, then holds the test controls by case analysis, models the board or the tester at the pins, and sets the on-chip variation.
The exceptions follow, each with its reason written above it.

Every port delay counts from the clock at its own pad, because the board distributes one clock to the part and to the devices on its ports.
The insertion delay of the clock tree therefore counts against every port budget, as the specification's insertion limit of 3.5 ns assumes.
The delays are given with ``-clock`` alone and no reference pin, which is the pin timing that sign-off applies at pads.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 22 32

   * - Clock
     - Source
     - Period (ns)
     - Modes
     - Uncertainty, setup and hold (ns)
   * - ``clk``
     - port ``clk``
     - 7.5
     - ``func``
     - 0.23, 0.05
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 100
     - ``func``
     - 0.23, 0.05
   * - ``scan_clk``
     - port ``scan_clk``
     - 25
     - ``shift``, ``capture``
     - 0.23, 0.05

``clk`` and ``spi_sclk`` are asynchronous to each other.
Paths between them are bounded as described under Crossings, and no clock group is declared, because a group would remove the bound.
When the variable ``::clock_tree_built`` is set, each file propagates its clocks, and sign-off always sets it.

Every register takes its clock through one multiplexer, ``u_mux0`` to ``u_mux3`` in ``u_clock_groups`` for the four groups and ``u_spi_clock_mux`` for the SPI domain, and each mode leaves exactly one clock on each multiplexer.

.. list-table:: Case analysis by mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin
     - ``func``
     - ``shift``
     - ``capture``
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - timed
     - timed
   * - ``scan_clk``
     - 0
     - clock
     - clock
   * - ``rst_n``
     -
     - 1
     -
   * - ``u_switch1..3/u_capture_gate/GCLK``
     -
     - 0
     -
   * - ``u_switch1..3/u_shift_gate/GCLK``
     -
     -
     - 0

Each ``clock_switch`` holds a latch-based clock gate (``sg13g2_lgcp_1``) on each of its two branches.
``scan_en`` is timed as a tester input in both test modes, and its checks (under Scan enable) show that it is high at every edge of a shift cycle and low at every capture edge.
The latch of the unused branch then stays closed, but the timer cannot carry that through the latch to the gate's output.
In ``shift`` the undelayed branch is therefore held at 0 at its gate output, and in ``capture`` the delayed branch is.
These two are the only case analysis on the scan clock path in the test modes.
Group k then sees ``scan_clk`` through k stagger steps in ``shift`` and undelayed in ``capture``.
In ``func`` the board ties ``scan_clk`` low, and the case analysis says so, because the pin otherwise reaches the switch latches as an unclocked input.
The board also holds ``scan_en`` low there, so every scan flop loads ``D`` and every clock gate follows its enable.
In ``shift`` the tester holds ``rst_n`` high, because in test mode the pin clears every flop directly and a reset would empty the chains.
It pulses ``rst_n`` only with ``scan_en`` low, where ``capture.sdc`` times it like any other input.

The clock gates (``sg13g2_slgcp_1``) check their enable against the rising edge of their clock through the cell's own setup and hold arcs, so no ``set_clock_gating_check`` is written.
In ``func`` and ``capture`` the enable is timed from its register like any data pin, and in ``shift`` it is cut, as described under Test modes.
The switch gates check ``scan_en`` and its inverse against their own branch clock through the same arcs, in both test modes.
The group multiplexers see ``test_mode``, which is constant in every mode, so no gating check arises at them.

No generated clock is needed.
A multiplexer output that carries one clock needs none, and the group trees are timed by propagating the master through them.
This also keeps clock tree synthesis clear of two clocks on one pin, which stops the tree builder.


Board, tester and variation
---------------------------

Every input, the clock pins included, is driven by ``sg13g2_buf_4``, and every output drives 10 pF.
The output pads are characterized only up to 2.1 pF at the slow corner, although their delay tables reach 15 pF, so ``signoff/prospero.toml`` lists their pad pins as pins with a board load.
Cell and net delays carry a derate of 5%, early and late, in every mode.


Functional ports
----------------

A byte slot is four core cycles, and the board launches a byte on every port at each phase-0 edge.

.. list-table:: Functional port delays
   :header-rows: 1
   :widths: 30 14 12 12 32

   * - Pins
     - Clock
     - Max (ns)
     - Min (ns)
     - Multicycle, setup and hold
   * - ``h_rxd``, ``h_rxf``
     - ``clk``
     - 12
     - 2
     - 3, 2
   * - ``a_rxd``, ``a_rxf``, ``b_rxd``, ``b_rxf``
     - ``clk``
     - 15
     - 2
     - 3, 2
   * - ``h_txd``, ``h_txf``, ``a_txd``, ``a_txf``, ``b_txd``, ``b_txf``
     - ``clk``
     - 18
     - -2
     - 4, 3
   * - ``sync``
     - ``clk``
     - 0.5
     - -0.5
     - none
   * - ``spi_mosi``
     - ``spi_sclk``, falling edge
     - 40
     - 0
     - none
   * - ``spi_miso``
     - ``spi_sclk``
     - 40
     - 0
     - none

Receive pins
~~~~~~~~~~~~

The sender's data are valid from 12 ns (host) or 15 ns (planes) after a phase-0 edge until 2 ns after the next phase-0 edge.
The input delays are these figures, a maximum of 12 or 15 ns and a minimum of 2 ns.
The pin registers in ``port_rx`` load only at the phase-3 edge, 22.5 ns after the launch, which the assertion ``sample_at_phase_three`` checks in the testbench.

``set_multicycle_path -setup 3`` moves the setup check from the next edge to the third one, at 22.5 ns.
The hold check follows the setup check by default and would fall one cycle before it, at 15 ns.
``set_multicycle_path -hold 2`` moves it back two cycles, onto the launch edge at 0 ns.
With a clock insertion L at the register and a pad and wire delay d, the check is then 2 + d > L + 0.05 + hold time, which is the specification's 2 ns input hold measured from the launch edge.
The sampling edge in fact comes one cycle before the next launch, and the data stay 9.5 ns beyond it, so the exact check would lie one cycle earlier still.
The launch edge is kept so that each receive pin keeps its ordinary hold check against the figure that the specification gives.
Within the specification's insertion budget (L of 2.9 ns) it can ask the flow for up to about 1 ns of delay on a receive pin at the slow corner, and setup has over 7 ns to spare for it.

Setup needs 15 + d + setup time + 0.23 < 22.5 + L, which leaves over 7 ns even at no insertion.

Transmit pins
~~~~~~~~~~~~~

The output registers in ``port_tx`` load only at a phase-0 edge and hold for the whole slot, which the assertion ``output_at_phase_zero`` checks.
The board samples them at the next phase-0 edge, 30 ns after the launch.
A clock-to-out of 12 ns into 10 pF leaves 30 - 12 = 18 ns outside the part, which is the maximum output delay.
The receiver's hold of 2 ns gives the minimum output delay of -2 ns.

``set_multicycle_path -setup 4`` moves the setup check to 30 ns.
The default hold check would fall at 22.5 ns, and ``-hold 3`` moves it back to the launch edge.
That is exactly where the board samples the previous byte, so the check is L + clock-to-Q + d > 2 ns, with no cycle of credit.
Setup needs L + clock-to-Q + d < 12 - 0.23 ns.

Slot strobe
~~~~~~~~~~~

``sync`` arrives within 0.5 ns of the clock edge and is captured as an ordinary single-cycle input, so its input delay is 0.5 ns at most and -0.5 ns at least.
Hold needs -0.5 + d > L + 0.05 + hold time, which the flow meets by padding this one pin by about L.
Setup has nearly a whole cycle to spare.

SPI pins
~~~~~~~~

The SPI port runs in mode 0.
The master changes ``spi_mosi`` within 40 ns of a falling edge of ``spi_sclk``, and the part samples it at the next rising edge, 50 ns after that falling edge.
The input delay is therefore given against the falling edge, which leaves 10 ns for pad and wire against the SPI clock's own insertion.
``spi_miso`` changes on the falling edge and must be valid 40 ns before the next rising edge, so its output delay is 40 ns against the rising edge, and the part has 10 ns from the falling edge for insertion, clock-to-Q and the pad.


Asynchronous inputs
-------------------

``rst_n`` has no input delay.
It is asserted at any time and released through ``u_reset_sync`` in the core domain.
The SPI side's held request and both handshake synchronizers take it directly, since the SPI clock may be stopped.
``set_max_delay 7.5 -ignore_clock_latency`` bounds every path from it to one core period, the specification's longest bound, and ``set_false_path -hold`` removes its removal checks.
A release close to an SPI clock edge can leave the held request half loaded, but any request that this touches reaches the core through ``u_sync_request`` while the post-reset sweep is still running, so a write is discarded and a read returns 0xDEAD.

``spi_cs_n`` clears the SPI frame logic while it is high.
The master changes it within 40 ns of a falling edge of ``spi_sclk``, or while the clock is stopped low, so the next rising edge comes at least 10 ns after the change.
It has no input delay, the same bound of 7.5 ns, and no removal check, and the bound keeps its recovery inside those 10 ns.
Sign-off then judges its paths by the bound, not by the 40 ns SPI budget.


Crossings
---------

The SPI frame crosses to the core with a toggle handshake.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Signal
     - Direction
     - Scheme
   * - request toggle
     - SPI to core
     - two-flop synchronizer ``u_sync_request``
   * - held write flag, address and data
     - SPI to core
     - loaded with the toggle and held until the core has taken them
   * - acknowledge toggle
     - core to SPI
     - two-flop synchronizer ``u_sync_acknowledge``
   * - read word
     - core to SPI
     - loaded with the acknowledge and held until the next request

``func.sdc`` bounds every path between ``clk`` and ``spi_sclk``, in both directions, by ``set_max_delay 7.5 -ignore_clock_latency`` and removes its hold checks with ``set_false_path -hold``.
A held word changes on the same edge as its toggle and is taken only once the toggle has passed both synchronizer stages, at least one core period later, so a bound of one core period keeps every bit of it ahead of its qualifier.
In the test modes both domains run on ``scan_clk``, and nothing crosses.


Scan data pins
--------------

The kit's Liberty checks the scan data pin ``SCD`` of every scan flop against its clock, whatever ``SCE`` holds.
In ``func`` the timer therefore times each chain from flop to flop, and the scan-in paths from the receive pins, as functional paths.
The scan-in of ``u_spi_slave.miso_out`` from ``h_rxd[1]`` read -6.4 ns as a crossing from ``clk`` to ``spi_sclk`` on the placement of run-04.
``scan_en`` is held at 0 by case analysis in ``func``, so every scan flop loads ``D`` (next state ``SCE ? SCD : D``) and ``SCD`` is never captured.
``func.sdc`` therefore disables the check arc from ``CLK`` to ``SCD`` of every ``sg13g2_sdf*`` cell.
A false path to the same pins was tried first (run-07), and sign-off's check of constrained paths failed it, because some chains pass between the ``clk`` and ``spi_sclk`` domains and a false path takes the bound of ``set_max_delay`` off those links as well.
The stitched netlist is proved equal to the RTL with ``scan_en`` at 0, which covers the exception.
Like the false paths of ``shift.sdc``, it is written only where scan flops exist, so on the synthesized netlist it disables nothing and names nothing that is missing.
Hold on the chains is repaired and judged in ``shift``, where ``SCD`` is the captured pin.


Test modes
----------

Stagger and tester timing
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` group k is clocked k stagger steps after the ``scan_clk`` pad, and each step is six ``sg13g2_dlygate4sd3_1``, about 3.6 ns at the slow corner.
Group 3 clocks about 14 ns after the pad edge at the slow corner (pad and trunk, three steps, switch, multiplexer and tree).
The tester drives inputs 16 to 18 ns after the pad edge, once group 3 has clocked, and strobes outputs 2 ns before the next pad edge.
Both test files state this as an input delay of 16 ns minimum and 18 ns maximum on every data input, ``rst_n`` included, and an output delay of 2 ns maximum and 0 ns minimum on every output, all against ``scan_clk`` at its pad.
In ``shift`` the case analysis holds ``rst_n`` constant, so its delay times nothing there.

Hold into group 3 from the tester is then 16 + d > 14 + 0.05 + hold time at the slow corner.
An input driven at 18 ns reaches a group 0 flop well before that group's next edge, about 27 ns after the first one.
A group 3 scan-out flop must bring its pin to a valid level within 23 ns of the pad edge.
The tester's inputs change after the falling edge at 10 ns has passed, so a register clocked on the falling edge first takes them at the next falling edge, 35 ns after the launch.
Both test files move the setup check of such paths there with ``set_multicycle_path -setup 2 -fall_to scan_clk``, and the hold check follows to the falling edge at 10 ns, which the inputs must not disturb.
The only such register is the SPI ``miso`` flop, which ``rst_n`` clears in test mode.
The separation between the groups is set by the stagger, which the stagger script measures at both corners, and no constraint states it.
Each chain stays inside one group, so no shift path crosses groups.

Scan enable
~~~~~~~~~~~

The tester drives ``scan_en`` like its other inputs, 16 to 18 ns after the ``scan_clk`` pad edge.
``capture.sdc`` gives it that input delay.
In ``shift`` the four groups clock apart by design, so an input delay would make every scan flop a register on a port path, several nanoseconds from the mode's mean clock arrival, and sign-off's port skew check would fail on all of them.
``shift.sdc`` therefore bounds the change from the pin, ``set_max_delay 7.0`` and ``set_min_delay -16.0`` from ``scan_en``, and the timer adds the clock latency of each endpoint to both bounds.
The change may then reach a pin no later than 25 - 18 = 7 ns before that pin's next edge, counted from the pad edge that precedes the change, and no sooner than 16 ns after the pin's own edge of that period, which are the setup and hold checks of an input delay of 16 to 18 ns.
Its pad drives a buffer tree to 9,271 pins, each checked for setup and hold against the clock of its own cell:

- ``SCE`` of the 8,735 scan flops, against their group clock;
- ``SCE`` of the 530 clock gates, against their group clock;
- ``GATE`` of ``u_shift_gate`` in each switch, against the delayed copy of its group;
- ``GATE`` of ``u_capture_gate`` in each switch, through ``u_enable_inv``, against the undelayed ``scan_clk``.

A switch latch has its own clock in both modes, because the case analysis holds only its output.
The flops and gates see the delayed group clocks in ``shift`` and the undelayed ones in ``capture``.
The tester changes ``scan_en`` in the period after the last shift edge and in the period after the capture edge, so each change meets one edge of each kind.

.. list-table:: Transitions of ``scan_en`` and the checks that cover them
   :header-rows: 1
   :widths: 34 33 33

   * - Transition
     - Requirement
     - Check
   * - fall after the last shift edge
     - stays high until the hold time after the last delayed edge of every group
     - hold in ``shift``
   * - the same fall before the capture edge
     - low a setup time before the undelayed edge at every pin
     - setup in ``capture``
   * - rise after the capture edge
     - stays low until the hold time after the undelayed edge
     - hold in ``capture``
   * - the same rise before the next shift edge
     - high a setup time before the delayed edge of every group
     - setup in ``shift``

Each mode checks both edges of ``scan_en`` at each pin, so it also times the two transitions that belong to the other mode.
Those checks are met whenever the ones in the table are, since a delayed edge comes later than the undelayed one of the same period.

.. list-table:: Scan-enable endpoints on release 1.5's layout (run scanen-01), worst slack in ns
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Mode and corner
     - Timed
     - Setup
     - Hold
     - Worst setup at
   * - ``shift``, slow
     - 9,271 of 9,271
     - +0.018
     - +3.390
     - ``u_a_rx.sample_data[3]`` ``SCE``, group 0
   * - ``shift``, fast
     - 9,271 of 9,271
     - +4.413
     - +3.312
     - ``u_csr.route_write_data[9]`` ``SCE``, group 0
   * - ``capture``, slow
     - 9,271 of 9,271
     - +0.018
     - +3.585
     - ``u_a_rx.sample_data[3]`` ``SCE``
   * - ``capture``, fast
     - 9,271 of 9,271
     - +4.413
     - +3.312
     - ``u_csr.route_write_data[9]`` ``SCE``

Setup is smallest in group 0, whose clock is undelayed in both modes, and it is the same figure in both.
On run-28's layout, with the fanout trees of ``scan_en`` built after placement, all 9,271 endpoints are timed in both modes at both corners, with a least setup of +4.064 ns and a least hold of +3.791 ns at the slow corner, and the least low phase of a group clock before the capture edge is +2.221 ns at the slow corner and +9.662 ns at the fast one (scan-enable check).
The buffer tree of that layout is a chain of 22 buffers and inverters behind the pad, 8.5 ns from the pin to its deepest ``SCE`` pin at the slow corner, so the flow must shorten it (section Constraints at each stage).
Hold is smallest at the group 3 gates in ``shift`` and at the ``miso_out`` flop, whose falling edge at 10 ns precedes the change.

Last shift edge into the capture edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register of group k launches at the last shift edge, k stagger steps after the pad, and every register captures at the next edge undelayed.
These paths see neither mode, because each mode clocks both ends alike.
The scan-enable check times them in a session of its own on ``capture.sdc``, with a second clock on the ``scan_clk`` port that passes only the delayed branch of each switch, while ``scan_clk`` passes only the undelayed one.
Setup from the second clock to the first is the step from the last shift edge to the capture edge, with the stagger of that corner and the 5% derates.
Paths to the outputs are left out, because the strobe after the last shift edge belongs to the shift cycle.

Hold is checked between edges of one scan clock period.
Within one period every group takes the same kind of edge, because all three switches follow the one ``scan_en``, whose checks above hold it steady around both kinds of edge.
At the last shift edge the destination loads ``SCD`` and ``shift`` times it, and at the capture edge both ends are undelayed and ``capture`` times it, so the mixed paths have no hold check of their own.

.. list-table:: Last shift edge into the capture edge on release 1.5's layout (run scanen-01), in ns
   :header-rows: 1
   :widths: 16 18 18 48

   * - Corner
     - Group 3 behind ``scan_clk``
     - Worst setup
     - Path
   * - slow
     - 11.021
     - +7.594
     - ``u_a_egress.u_reader.fill_pending[0]`` in group 3 to ``g_next_word[0].value[20]`` ``D``
   * - fast
     - 4.740
     - +11.600
     - ``u_spi_slave.miso_out`` to ``u_replay_ram0.read_data[20]`` ``SCD``

The hold of these paths is that of ``capture``, +0.431 ns at the slow corner and +0.147 ns at the fast one on the same layout (run scanen-01).

The same session gives the low phase that each group clock keeps between the last shift pulse and the capture pulse.
The delayed copy falls half a period after its rise plus the difference between the fall and rise delays of its stagger steps, and the undelayed copy rises 25 ns after the pad edge.
The delay cells fall more slowly than they rise, so at the slow corner the last shift pulse of group 3 ends about 1.25 ns later than half a period after it began.
At the register clock pins the low phase is then 0.635 ns without derates and -0.242 ns with the late derate on the fall and the early one on the rise, at ``u_host_merge.pointer[2]`` (run scanen-01).
A negative low phase means that the OR in the switch can join the two pulses, and group 3 would then miss its capture edge.
At the fast corner the low phase is 7.171 ns.
The tester's scan clock is therefore high for 10 ns of its 25 ns period, and both test files give ``scan_clk`` the waveform ``{0 10}``.
The last shift pulse of group 3 then ends about 2.5 ns earlier, and the low phase grows by that much at both corners.
The scan shift simulation gives each delay cell the same rise and fall delay, so it cannot show the low phase, and the scan-enable check measures it at both corners.

Port registers in shift
~~~~~~~~~~~~~~~~~~~~~~~

In the test modes sign-off's clock check holds every register on a port path to within 0.75 ns of the mean clock arrival over all clock pins of the mode.
In ``shift`` that mean lies between the four staggered groups, about 7.7 ns after the ``scan_clk`` pad at the slow corner, and no group is near it.
The only port paths left in ``shift`` are the chains' own, from each scan-in pin to the first flop of its chain and from the last flop to its scan-out pin.
``signoff/prospero.toml`` therefore lists the 32 chain ends under ``[[timing.offset]]``, one entry for each group, as registers clocked apart for pin timing.
The list names the ends in the chain order of the final layout, and it must follow the chain order file whenever the chains are stitched again.
The floorplan and scan check in CI fails when a chain end is missing from the list or a listed register ends no chain.

A listed register leaves the port skew check in every mode, so the stitching keeps functional port registers off the chain ends.
A functional port register is one at either end of a path that ``func.sdc`` times from a clocked input or to an output, 55 on ``clk`` and 5 on ``spi_sclk``.
The one exception is ``u_spi_slave.miso_out``, the only flop on the falling edge.
It must lead its chain, because only there does it make a whole shift stage, so it starts chain 0 and is listed.
The ``spi_sclk`` port skew in ``func`` is then held on the other four SPI port registers, while ``miso_out`` keeps its setup and hold checks to ``spi_miso``.
All 55 port registers of ``clk`` are held in full.

Two other kinds of path reached the ports in ``shift`` and were removed at their cause.
``rst_n`` reached the reset pins of 5,333 flops until the case analysis held it high.
The outputs that carry no scan data (``h_txf``, ``a_txd[3:0]``, ``a_txf``, ``b_txd[3:0]``, ``b_txf`` and ``spi_miso``) show their functional registers shifting through the chains.
The tester does not strobe them in ``shift``, so ``shift.sdc`` cuts the paths to them, as listed under Functional paths in shift.

Functional paths in shift
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` the functional paths still reach timing checks, and they cross the groups.
Timed against the stagger, they would need several nanoseconds of hold padding each, though nothing on them is captured at a shift edge, where ``scan_en`` is high.
``shift.sdc`` therefore removes them.
The scan data pins keep their checks in ``capture``, because the chains stay inside their groups and the hold of ``SCD`` at the capture edge is the hold of the first shift edge after it.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Endpoints
     - Reason
     - Proof
   * - ``D`` of every ``sg13g2_sdf*`` scan flop
     - With ``SCE`` high the flop loads ``SCD``, so ``D`` is never captured at a shift edge. The capture edge that follows takes ``D`` in ``capture`` and in the scan-enable check.
     - the cell's next-state function ``SCE ? SCD : D``, the ``SCE`` setup and hold checks of ``shift``, and the scan shift simulation through every chain
   * - ``GATE`` of every ``sg13g2_slgcp_1``
     - With ``SCE`` high the gate passes every shift edge, whatever ``GATE`` holds.
     - the cell's latch input ``GATE | SCE``, the ``SCE`` setup and hold checks of ``shift``, and the scan shift simulation through every chain
   * - SRAM address, data and mask
     - None is written. The case analysis on ``test_mode`` holds ``A_MEN`` low through each wrapper, and the macros check these pins only when ``A_MEN`` is high.
     - the wrapper's enable ``enable & ~test_mode``, traced by the timer itself, and the assertion ``memories_off_in_test_mode`` in ``rpm_core``
   * - outputs ``h_txf``, ``a_txd[3:0]``, ``a_txf``, ``b_txd[3:0]``, ``b_txf``, ``spi_miso``
     - The tester compares only the sixteen scan-out pins in shift, and these carry no scan data.
     - the scan pin map of the specification, the chain order file, which names each chain's scan-out pin, and the scan shift simulation, which strobes only those pins

The flops become scan flops only in the flow, after the floorplan.
``shift.sdc`` collects the scan flops and the clock gates by their cells and writes each false path only where such cells exist.
The RTL instantiates its clock gates through ``clock_gate`` (94 in release 1.4, on the ingress bytes and the slot readers' words, and about 530 in release 1.5), so the clock-gate false path is written in every scanned netlist.
On a netlist from before the swap it cuts nothing, which is right there, because no scan path exists yet, and sign-off then finds no constraint that matches nothing.
On the scanned netlist it cuts every functional ``D`` pin, so one file serves both stages.


Constraints at each stage
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Stage
     - Constraints read
   * - synthesis
     - ``func.sdc``
   * - floorplan, scan swap, global placement, stitching, detailed placement
     - ``func.sdc``, with ideal clocks
   * - after the clock tree, with setup and hold repair (``4_1_cts``)
     - ``func.sdc`` again with ``::clock_tree_built`` set to 1, so that the clocks propagate and the tree's insertion delay counts against every port budget
   * - hold repair in the test modes (``4_2_shift``, ``4_3_capture``)
     - ``shift.sdc``, then ``capture.sdc``, each in a session of its own with ``::clock_tree_built`` set to 1
   * - repair on the routed database in the test modes (``5_4_eco_capture``, ``5_5_eco_shift``)
     - ``capture.sdc``, then ``shift.sdc``, with setup repaired to the margins of the flow's settings and hold repaired
   * - last func setup repair on the routed database (``5_6_eco_setup``)
     - ``func.sdc``, with setup repaired to the func margin without removing any buffer, and hold repaired, because the test modes' hold buffers sit on D pins that func paths share
   * - early check in CI
     - all three, on the placed design after stitching, or on the synthesized netlist
   * - sign-off
     - all three, on the final layout

No flow file leaves both branches of the switches free.
Each switch would then pass both copies of ``scan_clk``, so every group tree would carry arrivals up to three stagger steps apart, and hold repair would pad every shift path by that much.
Hold in ``shift`` is repaired against ``shift.sdc`` instead, where the only paths left between flops are the chains, each inside its group.

The test-mode passes of the flow read the same files, so from this revision on they also see the ``scan_en`` paths.
The routed passes repair setup in ``capture`` and ``shift`` to margins of 1.4 and 2.9 ns, and the ``scan_en`` paths of release 1.5's layout have +0.018 ns, so the next build will try to shorten the chain behind the pad by the repair's own buffering.
Whether that repair builds a tree of the needed depth from a chain of 22 cells has not been tried.
A step that builds a balanced buffer tree for ``scan_en`` after placement, as for a clock, would leave the repair little to do, and the flow is to be changed so wherever the next build misses the margins.


Checks run
----------

The early sign-off check (``signoff run --early``) was run in all three modes at all three corners on four netlists and layouts.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Input
     - Result
   * - netlist synthesized with ``tools/synth.tcl`` from the RTL of commit f102cb2 with the edits then in progress in four units (40,551 cells, 6,608 registers)
     - SIGNOFF PARTIAL, nothing failing
   * - the same netlist with every flop swapped for its scan twin and chained, as the flow does
     - SIGNOFF PARTIAL, nothing failing
   * - the flow's synthesized netlist ``build/synth/prospero_chip.v``
     - SIGNOFF PARTIAL, nothing failing
   * - the flow's placed and stitched layout ``3_3_detail.def``
     - SIGNOFF PARTIAL, nothing failing

On the scanned netlists the shift file cut the ``D`` pins of every scan flop.
A fanout query on the first netlist found that the receive pins reach only the ``sample_data`` and ``sample_frame`` registers of the three ``port_rx`` instances, and that the transmit pins are driven only from the ``data_out`` and ``frame_out`` registers of the three ``port_tx`` instances, which are the registers that the port multicycles assume.

The crossing check, run alone on the first netlist and on the placed layout, fails.
Synthesis builds the test-mode bypass multiplexers in ``reset_synchronizer`` and ``spi_slave`` from gates with a consensus term, so with ``test_mode`` low ``rst_n`` still reaches the core flops and the request toggle reaches the read word's logic.
With those four multiplexers written as kept ``sg13g2_mux2_1`` cells the check passes with the entries in ``signoff/prospero.toml``.
The RTL now has them, and the check passed on the routed layout of run-09.
The structure check passes on both without an ``[[allow]]`` entry, so the latches inside the switches' ``sg13g2_lgcp_1`` cells need none.

The full sign-off of run-09 timed the routed layout with extracted parasitics in all three modes at the slow, typical and fast corners.
Slack, electrical limits, exceptions, the constrained paths and the SDC checks passed.
Of the clock checks only the port skew in ``shift`` failed, because every register of the four groups was held to one mean.

The partial sign-off of run pd-02 timed the final layout with the constraints of that time, in all three modes at the three corners.
Slack, the clock checks with the shift port skew, the SDC checks, the constrained paths and the exceptions passed.

The partial sign-off of run scanen-01 timed release 1.5's layout with the constraints as they stand now, with ``scan_en`` timed in both test modes.
Slack, the SDC checks, the constrained paths and the exceptions passed.
The clock check failed only on the port skew in ``shift``, because every scan flop is a register on a port path there through its ``SCE`` pin, while the groups are clocked apart.
A register listed under ``[[timing.offset]]`` leaves the port skew check in every mode, and 55 of the scan flops are the ``clk`` port registers of ``func``, so no list can free them in ``shift`` alone.
That item stands in ``signoff/pending``, and the scan-enable check stands in for it at both corners.
