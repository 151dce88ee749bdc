pd-03: clock insertion from the pad pin on sign-off's parasitics
================================================================

On run-13 the clock tree script, with its own extraction of the routed database, failed::

    FAIL clock tree: slow insertion 4.227 ns, skew 0.452 ns; fast insertion 1.773 ns, skew 0.186 ns (limits 3.5 ns and 0.6 ns)

The same script read 2.415 ns on sign-off's slow parasitics of that layout. Its fast session had
been given the slow file as well, because the script took a single SPEF for both corners.

Cause
-----

The ``clk`` net joins the port, the bond pad ``IO_BOND_u_pad_clk`` and the pad pin of
``u_pad_clk``. It is a special net with no wire, because the bond pad and the pad cell abut. The
router's own extraction still took the pin shapes of its three terminals as metal::

    capnode at the port (Metal5 box, 70 x 70 um)          0.379 pF
    capnode at the bond pad pin (Metal2 to TopMetal2)     0.935 pF
    capnode at the pad cell's pad pin                     0.309 pF
    Net clk  Pin capacitance: 0.19-0.24  Wire capacitance: 1.62  Total capacitance: 1.82-1.87

The pending row gave 1.52 pF, which this run did not reproduce. The board driver
(``sg13g2_buf_4``) then reached the pad pin at 2.150 ns with a slew of 3.9 ns at the slow
corner, against 0.297 ns on sign-off's parasitics, where the net has no entry and carries only the
pad cell's Liberty pin capacitance. The bond pad's metal is real, but it lies on the board's side of
the pad pin. The port's box repeats the bond pad's own Metal5 shape, and the pad pin's capacitance
is already part of the pad cell's Liberty. The own extraction also had no corner scaling, while
sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.

Fix
---

Neither clock script extracts any more. ``checks/corner_session.tcl``, which both now source,
reads sign-off's SPEF of the corner that each session times (``CHECK_SPEF_SLOW``,
``CHECK_SPEF_FAST``) and fails when it is missing or older than the database::

    FAIL clock tree: slow corner: no parasitics build/nonexistent/slow_1p08V_125C.spef: run sign-off on this layout first, which writes them there

Insertion now counts from the pad pin of ``u_pad_clk``: the arrival of the board driver at that pin
is taken off every clock pin. The script also gives the mean of the early and late arrival over
every clock pin of ``clk``, counted from the port, which is how sign-off's clock arrival reads.

Result
------

On the parasitics that run pd-02 wrote for the final layout (the layout of run-13):

======================================================  ============  ============  ==========
Figure                                                  slow          fast          Limit
======================================================  ============  ============  ==========
insertion, own extraction, from the port (run-13)       4.227 ns      1.773 ns      3.5 ns
insertion from the pad pin, latest clock pin            2.118 ns      0.922 ns      3.5 ns
skew                                                    0.459 ns      0.190 ns      0.6 ns
board driver into the pad pin, left out                 0.297 ns      0.121 ns
mean arrival over 6,988 clock pins, from the port       2.171 ns      0.940 ns
sign-off's clock arrival of ``clk`` in ``func``         2.172 ns      0.940 ns
======================================================  ============  ============  ==========

::

    PASS clock tree: slow insertion 2.118 ns, skew 0.459 ns; fast insertion 0.922 ns, skew 0.190 ns (limits 3.5 ns and 0.6 ns)
    PASS stagger: separations slow 3.119, 3.073, 3.000 ns; fast 1.341, 1.304, 1.303 ns (limit 1.0 ns)

The script and sign-off agree within 0.05% at the slow corner and 0.04% at the fast one on the
same definition, and both are within 3.5 ns. The insertion from the pad pin is the figure held to
the limit. It is lower than sign-off's clock arrival by the board driver's delay and higher by the
spread of the latest pin above the mean. Sign-off's single ``clock_latency_ns`` figure (7.726 ns)
is the largest mean over the modes, which is that of the staggered scan clock in ``shift``, and it
is not a figure of ``clk``. The ``clock-tree`` row is removed from the pending list.

The stagger separations on sign-off's parasitics are within 25 ps of those of the own extraction
of run-13 (least 1.304 ns at the fast corner in both), because the pad net sits before both groups
of each pair. Both bad cases still fail as they must: the late SRAM clock pin reads 4.338 ns at the
slow corner, and the short stagger step gives -0.340 ns between groups 1 and 2.
