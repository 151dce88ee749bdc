eco-01: the functional patch and the setup repair on release 1.3's database
===========================================================================

The change of release 1.4 was worked out on release 1.3's database rebuilt from 40a445f in scratch
build folders, with two sign-off runs of the change's configuration (full1 and full2, not clean
checkouts) and runs of single checks. Each row below decided the next step.

Reuse by the synthesis netlist's names
--------------------------------------

The first patch compared the copy's netlist with release 1.3's synthesis netlist and took over any
net of the same name in the database whose values matched on the random patterns. It created 237
gates for the 62 changed register inputs. Sign-off (full1) failed two checks::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_core.u_health_monitor.walk_state[1]$_DFFE_PN0P_/Q 9 (at most 8)
    fail final/test=health: fails from seed1, seed2, seed3, ones: BENCH FAIL

In the gate-level health run plane B sent no probes. Simulating the final netlist against the
copy's netlist found four endpoints of plane B's sweep wrong (``walk_expect[10]``, ``[14]``,
``[17]``, ``walk_any[1]``). The cause was the names: of 48,138 nets that the synthesis netlist and
release 1.3's final netlist share, 421 carry another function in the layout, because the flow's
repairs rewired them. The patch is now taken against the netlist written from the routed database
itself, and the patch stage repairs slew, load and fanout before setup.

Reuse by equal values
---------------------

With the database's own netlist the patch took 219 gates, and the simulation of the final database
passed every endpoint. Sign-off (full2) then failed the equivalence checks::

    fail registers: 27 of 8735 registers' next states differ from the synthesised netlist: u_core.u_health_monitor.interval_count[15], ...
    fail registers: 19 of 8247 registers' next states differ from the RTL: ...

Nets of equal values on 4,096 random patterns had been taken over where their functions differ on
patterns that the values missed. A gate is now left out only where a database net has the same
structure, up to buffers, inverter pairs, drive strength and the order of symmetric inputs. The
patch then took 341 gates, and equiv and rtl passed (6 of 6 items each) on that layout. All other
checks of full2 passed, among them mutants, DRC and LVS, apart from the record check, which needs a
row of its own for the change's configuration.

Setup repair
------------

========================================================  ==================  ==============
Step on the routed patch, ``func``                         session reading     sized cells
========================================================  ==================  ==============
after the patch stage                                      +0.274 ns           0
buffers of size 8 beside 9 weak drivers (over 80 fF)       +0.409 ns           0
sizing in place, aim +0.6 ns                               +0.521 ns           67
sizing in place, aim +0.7 ns                               +0.634 ns           171
========================================================  ==================  ==============

The session reads the routed extraction as sign-off scales it (timing-01). After the buffers, the
worst path ran 25 gates from ``core_phase[1]`` to ``u_health_monitor.x_written_entry[15]`` with
0.38 ns of clock skew against it, a path of logic depth that no buffer mends, so the gates on the
paths below the aim are sized. The first sizing run stopped on ``check_placement``: two sized cells
had been moved by the legaliser and were put back without their orientation. The script now
restores orientation too, and gives a sized cell its old size back where it moved, overlaps a
neighbour or leaves its row, in rounds; 43 of 214 took their old size back at the aim of +0.7 ns.

Repeatability
-------------

Release 1.3's database rebuilt by ``make`` on 8 threads equals run-21's: the final DEF is the same
file, byte for byte, and so is the synthesis netlist. The GDS files have the same length and differ only
inside the date fields of their library and structure headers (a script walked the records). The change
run twice on it, on 4 and on 8 threads, gave the same patch and the same final DEF, byte for byte.

eco-02: the repair held to the patch, and the clock groups kept clear
---------------------------------------------------------------------

Run-23, the first clean build with sign-off passing, read capture setup at +1.010 ns against
release 1.3's +1.259 ns, and shift setup 5 ps lower. The capture path was the reset recovery from
``rst_n``: the patch stage's repair had put eight buffers on release 1.3's reset net from the pad,
1.1 ns more to the reset bypass. The repair of the patch stage now sees every net of release 1.3
as dont_touch but the patch's own, and capture came back to +1.262 ns. Shift setup then read 9 ps
low, on the staggered group clocks: the delay lines' nets of group 3 read up to 0.16 fF more beside
patch gates placed among the clock groups' cells at the core centre. New cells now start outside a
margin of 30 um round those cells, which left 2 ps, from 2.9 fF more on the group's clock trunk. In
the same runs the sizing of the setup repair moved one neighbour one row (``rebuffer17134``), which
the frozen check caught; the repair now puts every moved cell back. Figures from ``signoff --only
slack,electrical,frozen`` on the scratch build:

===========================  ===========  ===========  ===========  ===========
Setup, slow corner (ns)      release 1.3  run-23       repair held  clock margin
===========================  ===========  ===========  ===========  ===========
func                         +0.251       +0.657       +0.611       +0.640
shift                        +2.768       +2.764       +2.759       +2.766
capture                      +1.259       +1.010       +1.262       +1.261
===========================  ===========  ===========  ===========  ===========
