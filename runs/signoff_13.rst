signoff_13: the release run of the grade
========================================

signoff_13 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``63b05f1`` (the record of signoff_12
committed) with an empty build folder, at 4 threads for the flow and ``-j 4`` for the sign-off command, on CPUs 8 to
14. Make built the block from the RTL to GDS; its final DEF equals route_21's and signoff_12's byte for byte. The
sign-off command took about two hours.

::

    FAIL  mutants      1 of 2 items passed, 6001 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL levelgen (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
    levels

Under the release bars the open mutant score fails the run: 25 of 30 caught (83.3%, bar 85%), 20 of 20 in control
logic, with the same five survivors as signoff_12 and mutants_04. Every other check passed, among them lock (the
locked limits and testbench equal to the lock), slack and electrical at every mode and corner, bench, coverage,
gate-level simulation, equivalence and the rtl check, crossings, clocks, power, drop, DRC on the command's sample,
LVS, goals, both planted faults, and the record, whose 21 figures equal signoff_12's. The project's own checks of
``make signoff`` all passed, as in signoff_12. Its figures are signoff_12's (``runs/signoff_12.rst``, with the
before-and-after table against release 1.2).

Release 1.3 is therefore not signed off. The mutant score cannot rise without a better test, and the testbench is
held at release 1.2's by the lock; the design was not changed to remove a mutant.
