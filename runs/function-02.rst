Function-02: coverage and mutants without the locked ordering run
=================================================================

The locked chip-pin testbench's run ``ordering`` fails at scenario badcopy on release 1.7's RTL,
because its vectors expect the write after a replayed plain write on the restored plane, which the
ordering rule keeps on the surviving plane (defects-01, ``signoff/pending``). The sign-off
command's coverage check then stops at that run, and its mutant check draws nothing, since every
run must pass with no mutant on (``make function`` at ff7d39d's RTL)::

    ERROR coverage     1 of 2 items passed, 46 s
            error run: run test=ordering of prospero_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 114 s
            error run: with no mutant on, run test=ordering of prospero_tb does not pass on the RTL as Yosys reads it: ...

To give the figures that those checks would judge, the same command ran ``--only
bench,coverage,mutants`` on a copy of ``signoff/prospero.toml`` whose ``design`` names a copy of
``design.json`` without ``+test=ordering``, both written into the build folder and not committed.
The other eleven runs and the command's own settings were unchanged. The copy is a measurement,
not a sign-off: the committed configuration keeps the run, and its four items stand in
``signoff/pending``.

.. list-table:: Function figures without the ordering run, beside release 1.5 with it
   :header-rows: 1

   * - Figure
     - Release 1.7's RTL, 11 runs
     - Release 1.5 (run-26), 12 runs
   * - lines
     - 96.04%
     - 97.88%
   * - branches
     - 94.25%
     - 96.61%
   * - mutants, all modules
     - 26 of 30 (limit 26)
     - 28 of 30
   * - mutants, control logic
     - 13 of 20 (limit 14), failed
     - 16 of 20

The draw moved with the RTL's text. The survivors are, over all modules, 6 (an egress RAM address
bit stuck at 0), 15 (a bit of the decision's health operation inverted), 24 (the SPI acknowledge
synchronizer's second stage without reset) and 26 (a tracker read-data bit stuck at 0), and in
control logic 93 (the ageing visit's test for an issued entry), 95 (plane B's cut-through stop
named by TID), 97 (bit 10 of the replay engine's sequence difference), 98 (plane A's first-byte
flag of the slot reader), 99 (the host-response term of the take's permission), 101 (plane A's
staging test at byte 0) and 102 (the duplicate window's read enable). The ordering run, which
cannot run, exercises swaps, replays and cut-through copies, and may catch some of them. None of
the survivors was answered with a better test in this release, and the replay bench's cases, which
reach several of these lines, do not count in the command's mutant check.

Not run: the comparison of these figures with the ordering run in, which the locked vectors
prevent.
