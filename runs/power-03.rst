power-03: power of run-28 beside release 1.5
============================================

The figures come from run-28, the clean build of 4abdb2a by ``make signoff``, through ``make
power-breakdown POWER_BUILD=<run-28's build> POWER_NETLIST=<its eco/final.v>``, whose layout equals
the base's final DEF (eco-04). Release 1.5's are power-02's, from run-26. Both are sign-off's power
check on the locked workload at 7.5 ns and the typical corner.

The workload takes 46.432 mW against 48.656 mW, and the goal of at most 47.0 mW is met by 0.57 mW.
The clock network falls from 17.913 to 15.781 mW, within the aim of 16.0 mW: the leaf buffers of
the functional ECO pass take 0.966 mW against 3.409 mW, and the buffers behind the gates, which
switch only while their gate is open, 0.055 mW against 0.149 mW. The group trees, which switch in
every cycle, take 13.451 mW against 13.045 mW and are now 85% of the clock network; their depth, 7
to 10 cells below the group selectors in release 1.5 (clock-05), was not read for this build.

.. list-table:: Power by group and by clock part, mW
   :header-rows: 1

   * - Part
     - Release 1.5 (run-26)
     - run-28
   * - clock network
     - 17.913
     - 15.781
   * - of which group trees
     - 13.045
     - 13.451
   * - of which gates
     - 1.120
     - 1.112
   * - of which buffers behind gates
     - 0.149
     - 0.055
   * - of which ECO leaf buffers
     - 3.409
     - 0.966
   * - sequential
     - 21.242
     - 21.194
   * - combinational
     - 2.852
     - 2.808
   * - macros
     - 1.363
     - 1.363
   * - pads
     - 5.287
     - 5.286
   * - total
     - 48.656
     - 46.432

Not checked: the bank activity of the workload was not taken again, since the registers and
enables are release 1.5's, and the power of the shift workload was read only through its IR drop.
