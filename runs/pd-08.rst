pd-08: the pad strap's piece in the pad, and the functional setup of the rebuilt layout
=======================================================================================

run-20 (clean build of ac22bca) failed one sign-off check, DRC, with one marker of rule TM1.b
(TopMetal1 spacing, 1.64 um) at (2015.55, 348.73) um. The grid stage had shifted the strap of the
south-east VSS pad off the pad's centre to clear the core's VDD straps (pd-07), and then drew the
piece of the strap inside the pad as a full strap width clamped into the pad's outline. Clamping
moved that piece sideways against the strap, so its edge stood 1.46 um from the end of a VDD strap
that the strap itself cleared.

Fix (flow/grid.tcl): the piece in the pad is the part of the strap's width that lies over the
pad, so it is never wider or further out than the strap itself, and a shift that would leave less
than half the strap's width over the pad is not taken. Nothing else in the grid moves.

Checks run on the change, each on a build with ``make gds`` on eight threads:

* A KLayout spacing script on TopMetal1 and TopMetal2 alone (1.64 um, run by hand and not kept
  in the repository) found the one pair of edges (x 2015.1 to 2016.0 um, y 348.0 and 349.46 um) on a
  rebuild of ac22bca, and no pair on the build with the fix. The sign-off DRC of the fixed layout
  is run-21's.
* Since placement depends on the grid's obstructions, the layout downstream changed. A partial
  sign-off run with ``--record`` (size, placement, routing, slack, power, bench, sdc, exceptions,
  constrained) on the fixed build wrote runs/signoff.csv: setup +0.251 ns, hold +0.131 ns, 51,570
  cells at synthesis, 1,040,500 um2 of cells, 67.8 mW, wire 4.27 m, 49,845 endpoints.

.. list-table:: slack per mode, ns (setup / hold)
   :header-rows: 1

   * - Mode
     - release 1.2 (run-19)
     - run-20 (ac22bca)
     - grid fix
     - release 1.1
   * - func
     - +0.524 / +0.061
     - +0.564 / +0.130
     - +0.251 / +0.134
     - +0.139 / +0.028
   * - shift
     - +2.763 / +0.131
     - +2.671 / +0.130
     - +2.768 / +0.132
     - +2.292 / +0.075
   * - capture
     - +1.262 / +0.131
     - +1.283 / +0.130
     - +1.259 / +0.132
     - +0.896 / +0.074

The worst ``func`` path of the fixed layout starts at plane B's egress SRAM (clock to output
5.43 ns at the slow corner), whose output ``A_DOUT[23]`` at x 1,933 um drives a load repair buffer
of size 1 (``max_cap16041``) that carries 155 fF of wire about 700 um west to the read-data
register ``u_b_egress_ram.read_data[23]`` at x 1,204 to 1,220 um, through an and-or-invert gate and
an inverter. The kit's extraction in the functional ECO pass read this path at +0.371 ns, 0.12 ns
better than sign-off, so the pass, which repairs negative slack only, left it.

One attempt to recover it was run and dropped: the functional ECO pass repaired setup to a margin
of 0.6 ns, with the drivers of the output pads sized first. The pass's own extraction reads the
``spi_miso`` output at -1.04 ns in ``func`` (its pad driver is already an inverter of size 4 and 8
in two stages), the repair stopped on it, and no cell of the read-data path was sized; sign-off's
setup stayed at +0.2508 ns. The ECO pass was left as it was, and the README names the path and the
0.273 ns that it costs against release 1.2. All modes stay above release 1.1's figures.
