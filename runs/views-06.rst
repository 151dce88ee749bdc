views-06: hand-off views of release 1.4
=======================================

The views were written by ``make views`` from the change's final database of run-25, the release
build of commit c2a3315 (README and records of e78ca26 aside), read in place through
``FINAL_DIR=build/eco/flow/final``, with ``VIEW_CHAINS`` naming release 1.3's stitched chain order
of the same build, since the change stitches no flop. The target took 2 min 29 s on four threads,
the Verilator build of the order check included, beside the sign-off run of the same build::

    chain order: 8735 flops in 16 chains
    PASS scan shift: 16 chains, 26467 bits checked at the scan-out pins over 3292 periods with 2 captures, every group clock one edge a period
    PASS scan order: 8735 flops of build/eco/views/prospero_chip.chains in shift order, 28782087 bits checked over 3289 shifts

The views are the filled GDS, the netlist with its chain order, the abstract LEF, the SDC of each
mode, and Liberty and SPEF at the slow, typical and fast corners, as for views-05. The netlist
holds the spare cells with their inputs on tie nets and their outputs open, and the gates of
release 1.3 that the patch left without loads. The chains are release 1.3's, flop for flop. The
views were not timed against sign-off on this layout. The picture of the routed chip in the README
was drawn from the same build's DEF after the setup repair and before metal fill, by the picture
script that ``make picture`` runs, with that DEF named in place.
