Release 1.4 engineering change
==============================

Release 1.4 is release 1.3 with one functional fix, a setup repair and spare cells, made as an engineering change on release 1.3's routed database.
The fix is the rule of design review row K1: no probe sweep starts while the receive ports are closed after a core reset (Prospero-RPM specification, section Health and probes).

What is frozen
--------------

Release 1.3's RTL, synthesis script, flow scripts, constraints and sign-off configuration stay as they were at its release, so that ``make`` rebuilds release 1.3's routed database exactly.
Release 1.3 is signed off on that database, and a change that reaches only a few registers is cheaper to check on it than a new layout, whose placement, clock tree and timing would all have to be judged afresh.
The change keeps release 1.3's placement (no cell moved, removed or resized), its pins, their order, the die and core outlines and the clock tree.
Only cells are added: the gates of the patch, buffers of its repair, and the spare cells.
The spare flip-flops are the one exception that the frozen clock tree allows, since their clock pins are tied low and they stand on no tree.

The patch
---------

The RTL change is a patch in ``eco/``, which make applies to a copy of ``design.json`` and ``rtl/`` in the build folder.
It adds the input ``ports_open`` to the health monitor and holds the start of a sweep, by interval or by restore, while that input is low.
The same patch changes the copy's list of testbench runs, in which the run sweeps takes the place of refillsweep and fencesweep, and quietprobe is added.

The copy is synthesized with release 1.3's synthesis script.
Its netlist is compared with the netlist of release 1.3's routed database, written from the database itself because the repairs of the flow have moved some net names off the function that synthesis gave them.
Both netlists are simulated on the same 4,096 random patterns at the registers, SRAM outputs and input ports, in functional mode, with ones at densities from 1/32 to 31/32 so that wide decodes are reached.
A register input whose values differ has changed.
Its new logic is taken from the copy's netlist gate by gate, and a gate is left out only where a net of the database has the same structure, up to buffers, inverter pairs, drive strength and the order of a symmetric gate's inputs, since equal structure proves equal function.
Equal values alone did not serve: on the first draft they took over nets that differ on patterns that the random values missed, and sign-off's equivalence check found 27 registers wrong (run eco-01).
The changed register inputs are then moved to the new logic, and the gates that fed them before stay in their sites without loads.
Equal values on random patterns are no proof either where they find an endpoint unchanged, so the layout is checked twice: the same simulation on the final database must find every register input of the copy's netlist, and sign-off's equivalence check proves the final netlist against the copy's netlist.

The patch reaches the 62 register inputs of the two sweep state machines (``walk_state``, ``walk_issue``, ``walk_expect``, ``interval_count``, ``walk_restore``, ``restore_pending``, ``walk_alive`` and ``walk_any``) and costs 341 gates.
21 buffers of the patch's own repair, 34 buffers and 197 cells sized in place of the setup repair, and 1,053 spare and tie cells come on top (run eco-02).
238 gates of the old logic are left without loads.

Layout steps
------------

=============  ==========================================================================================
Stage          Work
=============  ==========================================================================================
5_5_base       copy of release 1.3's database after its last repair, before metal fill
5_6_patch      patch gates at the mean place of their connections, legalized with every other cell locked;
               slew, load, fanout and setup repair of the patch's own cells and nets on the placement
               estimate; spare cells; the touched nets routed again
5_7_repair     func setup repair on the routed extraction (section Setup repair)
6_1_fill       release 1.3's metal fill, then the GDS as in release 1.3
=============  ==========================================================================================

No new cell starts within 30 um of the clock groups' delay lines and multiplexers, whose delays set the shift stagger and the shift mode's port paths, because the wires of new cells beside them added coupling there and cost shift setup 9 ps (run eco-02).
With the margin 2 ps are left, from new wires beside the trunk of group 3's clock tree, which crosses the health monitor's area and which no margin round the groups' cells can clear.
The repair of the patch stage touches only the patch's own cells and nets, since on the first clean build it buffered release 1.3's reset net from the pad and cost capture setup 0.25 ns (run-23).

Setup repair
------------

Release 1.3's worst func path runs from plane B's egress SRAM output ``A_DOUT[23]`` through the load repair buffer ``max_cap16041`` of size 1, which drives about 155 fF of wire to the read-data register, and read +0.251 ns at sign-off.
The buffer cannot be sized up in its site, since a tie cell stands next to it.
The repair therefore finds, on every func path below the aim of +0.7 ns, each driver of size 1 or 2 whose net carries more than 80 fF, and puts a buffer of size 8 in a free site next to it to drive the wire, so that the weak driver drives only the buffer's input.
It then sizes the gates of the paths still below the aim, without buffering, and keeps a new size only where the cell still fits its site with no neighbour moved. The sizing also moves neighbours, and every moved cell is put back.
The timing that decides this is read from the session's own extraction, with the nets from the pads to their bond pads left without parasitics and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads it (run timing-01).
The aim lies above release 1.2's +0.524 ns, because cells that do not fit take their old size back and the session's reading can differ from sign-off's by a few picoseconds.

Spare cells
-----------

The spare cells are designed in the Prospero-RPM specification, section Spare cells, and listed for later use in the integration notes.

Sign-off of the change
----------------------

``signoff/prospero_eco.toml`` includes the same locked limits as release 1.3's configuration.
It takes the copy's ``design.json``, so that the testbench, coverage and mutants run on the patched RTL, and the copy's netlist as ``files.synth``, so that the equivalence check proves the final netlist against the changed RTL.
Its ``[frozen]`` table starts from release 1.3's final DEF, which ``make`` rebuilds first, and its goals hold the frozen figures: no cell moved, removed or resized, and no more cells added than the patch, its repair and the spare cells account for.
``make signoff`` rebuilds release 1.3's database from a clean checkout, runs the change on it, and judges the result with this configuration and the project's own checks, among them the simulation of the patch and the count of the spare cells.
``make signoff-base`` judges release 1.3's database alone with its own configuration.
