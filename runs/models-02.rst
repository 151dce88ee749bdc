models-02: protocol models on the failover of release 1.3
==========================================================

Release 1.3 changes the failover path in three places: the running scope is a map of every failed
path of its plane, a request that times out while another error response waits owes its error
response and the ageing visit goes on, and the tracker's sent events go ahead of the replay takes.
Both models were held against the specification's sections Replay, Tracker entry and states,
Memories and Egress.

The message model has one destination, so its scope cannot grow, and it has no cycles, so the order
of the tracker's events does not arise. Its error response is written at the timeout and taken by
the host at any later step, and its drains never wait, so an owed error response is an order it
already covered. Its count of a timed-out request ended at the free, after the host had taken the
error response, while the design ends it when the copies are back or drained, which for an owed
entry can come before its error response is written. The count now ends there.

The pipeline model gained the owed entry (issued with the kind of a timed-out request, written
later by the ageing visit), the plane set that a take moves to the surviving plane, a scan that
loads the oldest requests of the scope when the set being sent has gone and ends the scope when it
finds none, and the growth of the scope: the path to destination 1 may fail while the scope of
destination 0 runs, which drops the set being sent and scans again. A take now also checks that no
older request of its destination is left, and a scope must end with every request of its failed
paths replayed. Three faults were added: 10 (a later failure stays out of the running scope), 11
(the set being sent is kept when the scope grows, the case of design review row H2) and 12 (the
decision takes an owed entry as issued). The floor comment in the model now says that the design
reads the floor from the top place of a full set.

The first run of the new pipeline model failed in 4 s (1,436,456 states) on the floor invariant.
The model had marked an owed entry as older than the floor, and the mark outlived the entry's free
and the next allocation of its TID. Owed entries are not candidates, so the mark now leaves them
out. The next run was stopped at the 300 s limit after 79,150,000 states. Runs at three allocations
put most of the growth on the stray (31,533,202 states, against 9,376,672 with strays stopped at
the failure), because the stray doubled every state after the failure although it writes no table.
Strays now stop at the failure, and the fields that no later rule reads are cleared (those of a
free TID, and after the failure the allocations left, the next sequence number and the floor).

Runs of 2026-12-22 with 8 threads, on a 15-core machine shared with sign-off and testbench runs
(load average 3 to 16). The before column is release 1.2 (models-01), apart from the pipeline
model, which was also run again unchanged on this machine (154 s).

===================================  ========================  ========================
Run                                  release 1.2               release 1.3
===================================  ========================  ========================
message model, ``make model``        19,736,303 states, 140 s  20,937,176 states, 136 s
pipeline model, ``make model``       34,397,316 states, 191 s  41,837,286 states, 188 s
whole ``make model``                 354 s                     348 s
``make model-faults``                14 + 7 caught, 317 s      14 + 10 caught, 317 s
===================================  ========================  ========================

========================  ============  ======  ===========================================
Model, FAULT              States        Time    Verdict
========================  ============  ======  ===========================================
message, 0                20,937,176    136 s   no error
message, 1                12            0 s     caught, window bit shared
message, 2                30,049        0 s     caught, write out of order
message, 3                426           0 s     caught, copy left queued on failed plane
message, 4                24,888        0 s     caught, response of another request
message, 5                173,287       0 s     caught, response of another request
message, 6                37,548        0 s     caught, write out of order
message, 7                24,365        0 s     caught, deadlock
message, 8                1,361         0 s     caught, remote node's unasked response
message, 9                20,240        0 s     caught, deadlock
message, 10               56,505        1 s     caught, write out of order
message, 11               499,139       2 s     caught, older value than an answered write
message, 12               100,508       1 s     caught, write out of order
message, 13               2,243,537     11 s    caught, write out of order
message, 14               462,940       2 s     caught, older value than an answered write
message, ``RESTORES`` 1   28,782,892    215 s   no error, single run
pipeline, 0               41,837,286    188 s   no error
pipeline, 1               1,412         0 s     caught, window bit shared
pipeline, 2               1,355         0 s     caught, window bit shared
pipeline, 3               41,837,286    211 s   not caught, single run
pipeline, 4               470           0 s     caught, window bit shared
pipeline, 5               3,899         0 s     caught, second copy accepted
pipeline, 6               55,630,000    300 s   stopped at the limit, no error, single run
pipeline, 7               3,211,222     12 s    caught, took a later allocation
pipeline, 8               313,177       1 s     caught, entry older than the floor
pipeline, 9               2,820         0 s     caught, complete set misses an entry
pipeline, 10              30,651        0 s     caught, scope ends with a request left
pipeline, 11              130,999       1 s     caught, replayed ahead of an older request
pipeline, 12              21,041        0 s     caught, second copy accepted
========================  ============  ======  ===========================================

::

        20937176 states, 114751710 rules fired in 136s.
    PASS message fault 0 (pass)
        41837286 states, 100744710 rules fired in 188s.
    PASS pipeline fault 0 (pass)
    ...
        invariant "a scope ends with every request of its failed paths replayed" failed
        30651 states, 42882 rules fired in 0s.
    PASS pipeline fault 10 (fail)
        replayed ahead of an older entry of its destination
        130999 states, 196918 rules fired in 1s.
    PASS pipeline fault 11 (fail)

No counterexample was found with ``FAULT`` at 0. The message model's run with ``SWAPS`` at 2 takes
more than twice the limit and was not run again. Pipeline faults 3 and 6 are not caught at this
size and stay out of ``make model-faults``. The pipeline model leaves out the building set and its
sort, a scope that grows during a take, a failure after the scope has ended, allocations and
strays after the first failure, the head rule itself and the egress queues. The stall of design
review row H9 needs two destinations and a held queue head, and the sent events of row H10 need
the egress queues and the tracker's cycles, so neither model can show them, and they rest on the
replay bench.
