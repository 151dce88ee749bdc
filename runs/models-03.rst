models-03: protocol models on the release 1.3 checkout
======================================================

Both Murphi models were run in the clean checkout of 40a445f (the release build of run-21), whose
models and RTL equal those of models-02, with ``make model`` and then ``make model-faults`` on 8
threads, beside the extra DRC rules and the CI dry run on the same 15-core machine::

        20937176 states, 114751710 rules fired in 181s.
    PASS message fault 0 (pass)
        41837286 states, 100744710 rules fired in 153s.
    PASS pipeline fault 0 (pass)
    ...
        21269 states, 30059 rules fired in 0s.
    PASS pipeline fault 12 (fail)

``make model`` took 5 min 48 s and found no counterexample, with the state counts of models-02.
``make model-faults`` took 3 min 24 s and caught all 14 message faults and the 10 pipeline faults
that it runs (1, 2, 4, 5 and 7 to 12); the states seen before each counterexample differ from
models-02's, since with several threads the search reaches a violation by another order.
Pipeline faults 3 and 6 stay out of the target, as models-02 gives.
