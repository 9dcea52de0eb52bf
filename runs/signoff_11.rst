signoff_11: the sign-off command on route_13
============================================

To find early what the grade's constraints and layout meet, the whole sign-off command ran on route_13 (the grade's
RTL of commit ``ed3d220`` with the earlier clock tree), from a copy of its results in a worktree of commit
``3a8bb24``: ``signoff run signoff/levelgen.toml -j 4``, CPUs 8 to 11, started at about 23:35 and still running when
this record was written, 95 minutes in. It is not the grade's release run: the netlist, the tree and the placement
have changed since (route_20), and ``--release`` was not given.

Every check that had finished passed::

    PASS  lock, placement, design, size, structure, grid, lvs, crossings, equiv, parasitics
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  rtl, bench, power, macros, routing, coverage
    PASS  ir           2 of 2 items passed

So the 833 ps constraints, in every mode and corner with the command's own extraction, were met by route_13, whose
own timing report had read +35.0 ps of setup at SS and +6.4 ps of hold at FF. The static drop at the grade's macro
power, on the workload's activity at 833 ps, was 1.68% on VDD and 1.80% on VSS, against 3% (the power figure itself
was not read out of the unfinished run). DRC, the gate-level simulation, the mutants, the faults, the goals and the
record had not finished, and nothing is taken from them here. The mutants and the faults ran on their own on the
grade's RTL (``runs/mutants_04.rst``).
