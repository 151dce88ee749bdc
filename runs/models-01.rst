models-01: protocol models on the replay engine of release 1.2
===============================================================

The two Murphi models had not been run since release 1.1, before the parked-replay fix, and the
replay engine of release 1.2 holds its sets in a new way: the ready set of the failed plane is sent
in place, sequence numbers are kept as issued and compared as 11-bit differences, every ending
event comes on the tracker's flag port, a packet joins its ready set at the top place, and the
head rule's floor is the newest member that joined (the RTL reads it from the top place of a full
set, a subset of the cases that the model checks). Both models were held against the
specification's sections Ready sets, Replay and Ordering during a replay.

The message model has no replay sets. Its replay takes the oldest entry of the scope left to
replay, its head rule compares with every such entry, and its sequence numbers never wrap, so it
still matches the design and was run unchanged. The pipeline model's ready set was brought up to
date: a packet joins at the top place, holes close one place a cycle, answers, timeouts and frees
reach the set a cycle later through the flag port's one TID, and the failure of the path to
destination 0 marks the set incomplete and sends it in place, dropping members of destination 1
unchecked. A new invariant holds the floor, and two faults were added, 8 (the floor moved by
every packet entered) and 9 (the set being sent left complete). Faults 1 to 7 keep their meaning.

A first version that let the whole plane or the path to either destination fail explored
66,657,732 states in 313 s, past the 300 s limit. The destinations are alike and a dropped member
leaves the set as a taken one does, so only the path to destination 0 fails. A mutation comparing
the flag port's TID with the places before a hole closes ran to the end with no error (45,523,892
states, 267 s), because with two places its free still meets the moved member, and it was not
kept.

Runs of 2026-12-22 with 8 threads, with a layout flow and a mutant run on the same machine (load
average 3 to 14). The before column is the run of release 1.1.

===================================  ========================  ========================
Run                                  release 1.1               release 1.2
===================================  ========================  ========================
message model, ``make model``        19,736,303 states, 181 s  19,736,303 states, 140 s
message model, rules fired           108,824,315               108,824,315
pipeline model, ``make model``       22,778,418 states, 121 s  34,397,316 states, 191 s
pipeline model, rules fired          57,597,746                89,886,672
whole ``make model``                 320 s                     354 s
``make model-faults``                14 + 5 caught, 367 s      14 + 7 caught, 317 s
===================================  ========================  ========================

::

        19736303 states, 108824315 rules fired in 140s.
    PASS message fault 0 (pass)
        34397316 states, 89886672 rules fired in 191s.
    PASS pipeline fault 0 (pass)
    ...
        875590 states, 1596976 rules fired in 3s.
    PASS pipeline fault 8 (fail)
        2943 states, 4088 rules fired in 0s.
    PASS pipeline fault 9 (fail)

No counterexample was found with ``FAULT`` at 0. The message model's single runs with ``RESTORES``
at 1 and ``SWAPS`` at 2, and the pipeline model's faults 3 and 6, which are not caught at this
size, were not run again. The model leaves out the building set, the scan, the growth of a scope,
the parked replay and the head rule itself, so those parts of release 1.2 rest on the replay bench.
