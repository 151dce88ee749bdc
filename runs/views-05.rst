views-05: hand-off views of release 1.3
=======================================

The views were written by ``make views`` from the final database of run-21, the release build of
commit 40a445f, read in place through ``FINAL_DIR``, with the scripts of commit f22552d, whose flow
and view scripts equal the build's, on four threads beside the sign-off runs. The whole target, the
Verilator build of the order check included, took 3 min 13 s::

    chain order: 8735 flops in 16 chains
    PASS scan shift: 16 chains, 26467 bits checked at the scan-out pins over 3292 periods with 2 captures, every group clock one edge a period
    PASS scan order: 8735 flops of build/views/prospero_chip.chains in shift order, 28782087 bits checked over 3289 shifts

The views are the filled GDS, the netlist with its chain order, the abstract LEF, the SDC of each
mode, and Liberty and SPEF at the slow, typical and fast corners, as for views-04. The chains hold
539 flops more than release 1.2's (8,735 against 8,196), the two maps of failed paths and the
sent-event queues among them. The views were not timed against sign-off on this layout. The
picture of the routed chip in the README was drawn from the same build's routed DEF by the picture
script that ``make picture`` runs, with the build's routed DEF named in place.
