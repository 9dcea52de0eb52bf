signoff_16: the release run on route_24's block
===============================================

signoff_16 is the sign-off command with the release bars, ``signoff run signoff/levelgen.toml --release -j 4``, on
the build of signoff_15 (a clean clone of ``bdfe6b2`` with route_24's block and the record that signoff_15 wrote),
on CPUs 7 to 14. It did not rebuild the block and ran none of the own checks of ``make signoff``, which passed in
signoff_15 on the same files. The command took about two hours and 38 minutes (9,500 s)::

    SIGNOFF PASS levelgen: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check of the release run passed, with the figures of signoff_15: setup, hold and the port budgets in every
mode and corner (slack 54 of 54), electrical (19 of 19), clocks (27 of 27), gate-level simulation (24 of 24), bench
(15 of 15), coverage, mutants (2 of 2), DRC on the command's sample, goals (13 of 13), both planted faults, and the
record (21 of 21), which compares the run's main figures with ``runs/signoff.csv``. The release row has left
``signoff/pending``. The starting utilization and the global-route overflow stay open there, since they are the
project's own targets and the command does not judge them.
