views-04: hand-off views of release 1.2
=======================================

The views were written by ``make views`` from the final database of run-19, the release build of
commit f634c8d, read in place through ``FINAL_DIR``, with the scripts of the same commit and eight
threads. The whole target, the Verilator build of the order check included, took 4 min 45 s::

    chain order: 8196 flops in 16 chains
    PASS scan shift: 16 chains, 24916 bits checked at the scan-out pins over 3094 periods with 2 captures, every group clock one edge a period
    PASS scan order: 8196 flops of build/views/prospero_chip.chains in shift order, 25383340 bits checked over 3091 shifts

The views are the filled GDS, the netlist with its chain order, the abstract LEF, the SDC of each
mode, and Liberty and SPEF at the slow, typical and fast corners, as for views-03. They were not
timed against sign-off on this layout. The picture of the routed chip in the README was drawn from
the same build's routed DEF by the picture script that ``make picture`` runs.
