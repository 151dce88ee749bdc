power-02: power of release 1.5 beside release 1.4
=================================================

The figures come from run-26, the clean build of d2bf286 by ``make signoff``, through ``make
power-breakdown POWER_BUILD=<run-26's build> POWER_NETLIST=<its eco/final.v>``, whose layout
equals the base's final DEF (eco-03). Release 1.4's are power-01's, from a clean build of e78ca26.
Both are sign-off's power check on the locked workload at 7.5 ns and the typical corner, over the
whole run of 381,754 ns.

The workload takes 48.656 mW against 67.853 mW, 28.3% less, and the goal of at most 61.0 mW is met
by 12.3 mW. The registers fell from 39.989 to 21.242 mW: 4,766 of them now stand behind the 530
gates and take 0.313 mW together, against 0.101 mW for release 1.4's 1,328. The clock network fell
only from 18.372 to 17.913 mW. The leaf buffers that the gated registers no longer load are offset
by the 530 gates, the two buffers that the tree builder puts behind each gate, and the 541 leaf
buffers that the functional ECO pass adds to bring the skew within 0.30 ns (clock-04, where two
trial builds without and with those buffers read the clock at 15.4 and 18.7 mW).

.. list-table:: Power by group, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.4
     - Release 1.5
     - Change
   * - clock
     - 18.372
     - 17.913
     - -0.459
   * - sequential
     - 39.989
     - 21.242
     - -18.747
   * - combinational
     - 2.845
     - 2.852
     - +0.007
   * - macro
     - 1.363
     - 1.363
     - 0.000
   * - pad
     - 5.285
     - 5.287
     - +0.002
   * - internal
     - 51.392
     - 34.459
     - -16.933
   * - switching
     - 16.447
     - 14.182
     - -2.265
   * - leakage
     - 0.014
     - 0.015
     - +0.001
   * - total
     - 67.853
     - 48.656
     - -19.197

.. list-table:: Power by kind, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.4
     - Release 1.5
     - Change
   * - clock tree (3,237 cells against 1,691, 536 of them gates)
     - 18.372
     - 17.913
     - -0.459
   * - registers, behind a gate (4,766 against 1,328)
     - 0.101
     - 0.313
     - +0.212
   * - registers, inferred enable (2,596 against 5,570)
     - 30.290
     - 13.712
     - -16.578
   * - registers, no enable (1,373 against 1,837)
     - 9.597
     - 7.216
     - -2.381
   * - hold multiplexers
     - 0.036
     - 0.032
     - -0.004
   * - SRAMs
     - 1.363
     - 1.363
     - 0.000
   * - pads
     - 5.285
     - 5.287
     - +0.002
   * - other logic
     - 2.809
     - 2.821
     - +0.012

A unit's row below holds its registers and its named cells. The flat netlist names the clock tree
and the combinational cells outside any unit, so they fall to the core level. The request tracker
lost 8.3 mW, the replay engine 5.0 mW, the host merge 1.6 mW and the counters 1.3 mW, and every
SRAM wrapper's read-data registers came down to a few hundredths of a milliwatt.

.. list-table:: Power by unit, release 1.4 (power-01) and release 1.5 (run-26), mW
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Release 1.4
     - Release 1.5
     - Change
   * - core level
     - 21.255
     - 19.884
     - -1.371
   * - ``u_request_tracker``
     - 12.555
     - 4.292
     - -8.263
   * - ``u_replay_engine``
     - 11.391
     - 6.403
     - -4.988
   * - pads
     - 5.285
     - 5.287
     - +0.002
   * - ``u_host_merge``
     - 3.361
     - 1.730
     - -1.631
   * - ``u_csr``
     - 2.503
     - 1.210
     - -1.293
   * - ``u_health_monitor``
     - 1.704
     - 1.712
     - +0.008
   * - ``u_a_egress``
     - 1.457
     - 1.457
     - +0.000
   * - ``u_b_egress``
     - 1.423
     - 1.424
     - +0.001
   * - ``u_dup_ram``
     - 1.013
     - 0.758
     - -0.255
   * - ``u_host_ingress``
     - 0.915
     - 0.915
     - +0.000
   * - ``u_tracker_ram``
     - 0.800
     - 0.662
     - -0.138
   * - ``u_dup_filter``
     - 0.379
     - 0.380
     - +0.001
   * - ``u_spi_slave``
     - 0.263
     - 0.264
     - +0.001
   * - ``u_b_ingress``
     - 0.253
     - 0.256
     - +0.003
   * - ``u_a_ingress``
     - 0.231
     - 0.230
     - -0.001
   * - ``u_a_rx``
     - 0.220
     - 0.217
     - -0.003
   * - ``u_b_rx``
     - 0.219
     - 0.216
     - -0.003
   * - ``u_host_rx``
     - 0.217
     - 0.217
     - +0.000
   * - ``u_health_ram``
     - 0.204
     - 0.040
     - -0.164
   * - ``u_replay_ram1``
     - 0.195
     - 0.030
     - -0.165
   * - ``u_replay_ram0``
     - 0.187
     - 0.033
     - -0.154
   * - ``u_a_egress_ram``
     - 0.183
     - 0.014
     - -0.169
   * - ``u_replay_ram3``
     - 0.178
     - 0.020
     - -0.158
   * - ``u_replay_ram2``
     - 0.175
     - 0.023
     - -0.152
   * - ``u_b_egress_ram``
     - 0.171
     - 0.016
     - -0.155
   * - ``u_a_tx``
     - 0.159
     - 0.161
     - +0.002
   * - ``u_b_tx``
     - 0.159
     - 0.159
     - +0.000
   * - ``u_host_tx``
     - 0.159
     - 0.163
     - +0.004
   * - ``u_route_lookup``
     - 0.154
     - 0.155
     - +0.001
   * - ``u_route_ram1``
     - 0.139
     - 0.066
     - -0.073
   * - ``u_replay_store``
     - 0.117
     - 0.117
     - +0.000
   * - ``u_route_ram0``
     - 0.104
     - 0.022
     - -0.082
   * - ``u_slot_timer``
     - 0.088
     - 0.084
     - -0.004
   * - clock groups and multiplexers
     - 0.026
     - 0.026
     - +0.000
   * - ``u_reset_sync``
     - 0.012
     - 0.012
     - +0.000
   * - total
     - 67.853
     - 48.656
     - -19.197

The registers counted as having no enable fell from 1,837 to 1,373 because the building set's
stored fields, which held through next-state logic, now stand behind gates. The pads, the SRAMs
and the other logic are unchanged within 0.02 mW.

Not measured: power at the slow and fast corners, glitch power (the workload runs without cell
delays) and the shift workload's power beyond the IR drop check, which read 45.80 mW in the core
with every gate open.
