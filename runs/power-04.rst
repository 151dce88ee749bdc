Power-04: functional power and IR drop over the saturated window at the slow corner
===================================================================================

The requirements take the functional IR drop at 1.25 times the heaviest load of the mode, which in
functional mode is all ports saturated, probes running and a full replay in progress, and the
targets hold at the slow corner. The sign-off configuration set no window and no corner for power,
so the command averaged the whole workload run of 50,900 cycles, about half of it before the
saturated scenario, at the typical corner.

``[power]`` now names ``slow_1p08V_125C`` and the window from 209,250 to 329,250 ns. The window is
slots 6,975 to 10,975 of the workload run (30 ns each), which the bench prints as its measuring
window (``window from slot 6975 to 10975, plane A left out from slot 9508``): all six port
directions carry traffic, probes run, plane A stops answering its destinations, fails by command at
slot 9,375 and its requests are replayed on plane B. The IR drop check takes the power of the same
window, and its limit of 1.6% is the 2% target at 1.25 times the load. ``make power-average`` gives
the same run's whole-length average at the same corner from a copy of the configuration without the
window, written into the build folder.

.. list-table:: Run-29's power at the slow corner
   :header-rows: 1

   * - Figure
     - Saturated window (sign-off)
     - Whole run (make power-average)
   * - workload power
     - 46.55 mW
     - 38.03 mW
   * - clock network
     - 13.09 mW
     - 13.01 mW
   * - IR drop, VDD / VSS
     - 0.288% / 0.269%
     - not analysed

The goal of 47.0 mW, set for release 1.6 on the whole run at the typical corner, is met over the
window at the slow corner. The first trial on the scan-sized floorplan with the previous RTL read
47.60 mW over the window (place-03), and the whole run of trial 3 of clock-07 read 37.48 mW.
Release 1.5's run-26 gave 48.66 mW over the whole run at the typical corner, which is not comparable.

``make power-breakdown`` on run-29's tables and the netlist of views-09 puts the window's 46.55 mW
into the clock tree (13.09 mW, of which the group trees 11.94 mW, the gates 0.87 mW and the buffers
behind them 0.11 mW; the ECO pass added no free-leaf buffer), the registers (17.44 mW), the pads
(11.12 mW), the SRAMs (1.58 mW) and other logic (3.28 mW).

Not run: the bank activity of the window.
