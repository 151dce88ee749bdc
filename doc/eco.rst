Engineering changes
===================

A change that reaches only a few registers is made on the routed database of the signed-off release rather than by a new layout, whose placement, clock tree and timing would all have to be judged afresh.
The flow for it stands ready on release 1.8's database, and with no patch in ``eco/`` it leaves that database as it is.
Release 1.4 was made this way on release 1.3's database (commit e78ca26 holds its patch, its plan and its records).

What is frozen
--------------

The release's RTL, synthesis script, flow scripts, constraints and sign-off configuration stay as they are, so that ``make`` rebuilds its routed database exactly.
A change keeps that placement (no cell moved or removed), its pins, their order, the die and core outlines and the clock tree.
Cells are added in free sites, or the spare cells that the base flow placed are taken into use.

The patch
---------

The RTL change is a patch in ``eco/``, which make applies to a copy of ``design.json`` and ``rtl/`` in the build folder.
The same patch changes the copy's list of testbench runs where the change needs a new run.
The copy is synthesized with the release's synthesis script.
Its netlist is compared with the netlist of the release's routed database, written from the database itself, because the flow's repairs have moved some net names off the function that synthesis gave them.
Both netlists are simulated on the same 4,096 random patterns at the registers, SRAM outputs and input ports, in functional mode, with ones at densities from 1/32 to 31/32 so that wide decodes are reached.
A register input whose values differ has changed.
Its new logic is taken from the copy's netlist gate by gate, and a gate is left out only where a net of the database has the same structure, up to buffers, inverter pairs, drive strength and the order of a symmetric gate's inputs, since equal structure proves equal function.
Equal values alone do not serve: on release 1.4's first draft they took over nets that differ on patterns that the random values missed, and sign-off's equivalence check found 27 registers wrong (run eco-01).
The changed register inputs are then moved to the new logic, and the gates that fed them before stay in their sites without loads.
The same simulation on the final database must find every register input of the copy's netlist, and sign-off's equivalence check proves the final netlist against the copy's netlist.
The simulation is no proof, and it is checked once on a bad input: a copy of the netlist with its first NAND gate made a NOR must fail it (``make eco-verify-bad``).

Layout steps
------------

=============  ==========================================================================================
Stage          Work
=============  ==========================================================================================
5_5_base       copy of the release's database after its last repair, before metal fill
5_6_patch      patch gates at the mean place of their connections, legalized with every other cell locked;
               slew, load, fanout and setup repair of the patch's own cells and nets on the placement
               estimate; the touched nets routed again
5_7_repair     func setup repair of the patch's paths on the routed extraction (section Setup repair)
6_1_fill       the release's metal fill, then the GDS as in the release
=============  ==========================================================================================

Without a patch, the patch stage and the repair save the database unchanged.
No new cell starts within 30 um of the clock groups' delay lines and multiplexers, whose delays set the shift stagger and the shift mode's port paths, because the wires of new cells beside them added coupling there and cost shift setup 9 ps in release 1.4 (run eco-02).
The repair of the patch stage touches only the patch's own cells and nets, since on release 1.4's first clean build it buffered the reset net from the pad and cost capture setup 0.25 ns (run-23).

Setup repair
------------

On every func path below the aim of +0.7 ns, each driver of size 1 or 2 whose net carries more than 80 fF gets a buffer of size 8 in a free site next to it to drive the wire, so that the weak driver drives only the buffer's input.
The gates of the paths still below the aim are then sized, without buffering, and a new size stays only where the cell still fits its site with no neighbour moved.
The timing that decides this is read from the session's own extraction, with the nets from the pads to their bond pads left without parasitics and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads it (run timing-01).
The repair runs only where the patch has gates.

Sign-off of a change
--------------------

``signoff/prospero_eco.toml`` includes the same locked limits as the release's configuration.
It takes the copy's ``design.json``, so that the testbench, coverage and mutants run on the patched RTL, and the copy's netlist as ``files.synth``, so that the equivalence check proves the final netlist against the changed RTL.
Its ``[frozen]`` table starts from the release's database after its last repair, before metal fill (``5_6_eco_setup.def``), which ``make`` rebuilds first and from which the change starts. The release's final DEF serves no more as the start, because without a patch the change's final DEF equals it, and the check refuses a start that is the final layout itself (run eco-04).
Its goals allow no cell added, moved, removed or sized, which is what a run with no patch must give, and a change raises them by what its patch and repair account for.
``make eco-signoff`` rebuilds the release's database from a clean checkout, runs the change on it, and judges the result with this configuration and the project's own checks, among them the simulation of the patch and the count of the spare cells.
``make signoff`` judges the release's database alone with ``signoff/prospero.toml``.
