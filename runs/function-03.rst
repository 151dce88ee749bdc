Function-03: function checks with the ordering run's new vectors
================================================================

The chip-pin testbench's ordering vectors were generated again under the rule that the packet after
a posted one keeps the posted packet's planes while it may be on its way. Only scenario badcopy
changed: the write with a bad CRC to 0x6a is expected once on plane B with an inverted CRC and at
most once on plane A. The committed file equals the locked one byte for byte, and the reference
model's generator makes the same file (``python3 -m pytest -q model``: 42 passed).

``make function TOOL_THREADS=3`` ran the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.7's RTL with the new file (commit b53477a, 20 min 46 s, with the four
pending rows of the ordering run still in)::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  coverage     5 of 6 items passed, 92 s
            fail pending/run: nothing fails under the pending row prospero:coverage:run: remove the row
    FAIL  bench        17 of 18 items passed, 98 s
            fail pending/run/test=ordering: nothing fails under the pending row prospero:bench:run/test=ordering: remove the row
    FAIL  mutants      2 of 3 items passed, 1245 s
            fail pending/run: nothing fails under the pending row prospero:mutants:run: remove the row

Every item but the stale rows passed, and the rows were removed (00c13a7).

.. list-table:: Function figures of release 1.7's RTL
   :header-rows: 1

   * - Figure
     - Limit
     - 12 runs (this record)
     - 11 runs, without ordering (function-02)
   * - lines
     - 90%
     - 96.75%
     - 96.04%
   * - branches
     - 90%
     - 95.29%
     - 94.25%
   * - mutants, all modules
     - 26 of 30
     - 28 of 30
     - 26 of 30
   * - mutants, control logic
     - 14 of 20
     - 14 of 20
     - 13 of 20

The ordering run catches control mutant 97 (bit 10 of the replay engine's sequence difference) and
the all-module mutants 6 and 26. The survivors are 15 (a bit of the decision's health operation
inverted) and 24 (the SPI acknowledge synchronizer's second stage without reset) over all modules,
and 93, 95, 98, 99, 101 and 102 in control logic, as described in function-02. None of them was
answered with a better test here.
