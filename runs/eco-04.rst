eco-04: the engineering-change flow on release 1.6's database without a patch
=============================================================================

On run-28's build (commit 4abdb2a), ``make eco-layout eco-verify eco-verify-bad`` on 4 threads
rebuilt the change with ``eco/`` empty. The copy's synthesis equals the base's netlist::

    endpoints 29657, changed 0, cells to create 0
    PASS eco cones: all 29657 endpoints of the new netlist have their values in the database, on 4096 random patterns
    FAIL eco cones: 64 of 29657 endpoints differ

The last line is the bad case, a netlist with one gate changed, which the patch check must refuse.
The change's final DEF equals run-28's final DEF byte for byte.

``signoff run signoff/prospero_eco.toml --only lock,design,bench,size,frozen,goals,placement,equiv``
on 4 threads, with its own output folder, ended::

    PASS  equiv        6 of 6 items passed, 19 s
    PASS  frozen       5 of 5 items passed, 61 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL prospero-eco (not signed off): 8 passed

with ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0`` and one net counted as
rerouted, the difference between the start before metal fill and the filled layout, as in eco-03.
The frozen start is the base's ``5_5_eco_shift.def``. The other checks of the change's
configuration were not run, and its record rows are still those of release 1.4's change.
