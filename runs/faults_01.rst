faults_01: the value compactor's last-row record as a planted fault
===================================================================

Mutant 99 of mutants_02 stopped the value compactor from recording ``last_row``, the row that each value-window
macro read in the last tick. The mutant check draws its mutants from the RTL, and since the re-read in stalls and the
bounded reads changed the RTL, its draw no longer holds this mutation. It now stands as a planted fault
(``tests/faults/value_last_row.patch``, ``fails = "bench"``) in the sign-off configuration, so that every whole
sign-off plants it again.

``signoff run signoff/levelgen.toml --only faults`` on a clean clone of ``cc8dc94`` with the fault added, one core,
17 minutes::

    PASS  faults       1 of 1 items passed, 1033 s

The bench run ``+test=directed,ring_wrap`` fails on the planted copy. Its first failure is the RTL's own assertion
``a_low_ready`` in the value compactor, which holds the compactor's choice of a reused lower row to a reference
built from the same ``last_row``. The stale row also sends the re-reads of a stall to the wrong row, so the case
would fail at the scoreboard as well, but the run stops at the first error and that was not seen. The release run
(signoff_05) planted it again in a whole sign-off and it was caught there by the same assertion.
