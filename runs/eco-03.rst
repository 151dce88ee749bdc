eco-03: the engineering-change flow on release 1.5 without a patch
===================================================================

On run-26's build (commit d2bf286, with the ECO make file of 81248b8 in the checkout), ``make
eco-layout eco-verify eco-verify-bad`` on 4 threads took 70 s. ``eco/`` holds no patch, so the
copy equals ``rtl/`` and its synthesis equals the release's netlist::

    endpoints 29657, changed 0, cells to create 0
    PASS eco cones: all 29657 endpoints of the new netlist have their values in the database, on 4096 random patterns
    the patch check failed on a netlist with one gate changed, as it must:
    FAIL eco cones: 72 of 29657 endpoints differ

The patch stage and the repair saved the database unchanged, metal fill was laid as in the
release, and the change's final DEF equals run-26's final DEF byte for byte.

The first sign-off of it, ``signoff run signoff/prospero_eco.toml --only
lock,design,size,frozen,goals,placement,equiv``, stopped on the frozen check::

    ERROR frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself

The ``[frozen]`` table then took release 1.4's start, the release's final DEF, which a change
without a patch reproduces. The start is now the release's database after its last repair and
before metal fill (``build/flow/5_5_eco_shift.def``), from which the change starts; the
release's ``.odb`` could not serve, because the checker's OpenROAD reads an older schema
("incompatible database schema revision 0.139 > 0.129"). With the bench in the run as well, for
the goals' figures, the run ended::

    PASS  frozen       5 of 5 items passed, 105 s
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
    PASS  goals        7 of 7 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1
    SIGNOFF PARTIAL prospero-eco (not signed off): 8 passed

The net counted as rerouted is the one difference between the start before fill and the final
layout after it; it was not looked up. The other checks of the change's configuration were not
run on this layout, which is run-26's, judged in full there and by the release run.
