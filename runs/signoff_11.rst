signoff_11: the sign-off command on route_13
============================================

To find early what the grade's constraints and layout meet, the whole sign-off command ran on route_13 (the grade's
RTL of commit ``ed3d220`` with the earlier clock tree), from a copy of its results in a worktree of commit
``3a8bb24``: ``signoff run signoff/levelgen.toml -j 4``, CPUs 8 to 11, 115 minutes. It is not the grade's release
run: the netlist, the tree and the placement have changed since (route_20), and ``--release`` was not given::

    SIGNOFF FAIL levelgen (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna,
      rebuilt, levels

Every check of the layout passed, among them ``slack`` (54 of 54), ``corners``, ``electrical`` (19 of 19),
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``crossings``,
``lvs``, ``drc`` (on the command's sample of 109 of 544 windows), ``power``, ``ir``, ``goals`` (13 of 13) and
``faults`` (2 of 2).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_10 (release 1.2, 941 ps)
     - signoff_11 (route_13, 833 ps)
   * - setup slack, func and bist, SS / TT / FF
     - +23.2 / +157.2 / +228.2 ps
     - +33.7 / +148.4 / +193.5 ps
   * - setup slack, shift, SS
     - +5.34 ns
     - +5.43 ns
   * - hold slack, SS / TT / FF
     - +19.2 / +11.5 / +6.9 ps
     - +18.5 / +10.5 / +6.1 ps
   * - clock skew / port skew (the command's count)
     - 73.2 / 41.7 ps
     - 54.3 / 24.8 ps
   * - workload power (goal at most 209 mW at 833 ps)
     - 176.1 mW (goal 185 at 941 ps)
     - 200.0 mW, of which the macros 165.2 mW
   * - static drop, worst rail
     - 1.59%
     - 1.80% (12.6 mV)
   * - wire length
     - 895,070 um
     - 870,111 um

The mutant check failed as in ``runs/mutants_04.rst`` (25 of 30). The record check failed on the three figures that
the grade moves (period 0.833 against 0.941 ns, power 200.0 against 176.1 mW, wire length), since ``runs/signoff.csv``
still holds release 1.2's; the grade's release run will write its own with ``--record``. The macro power counts each
SRAM's Liberty power and the specification's figure at 1.2 GHz on top of it, so power and drop are estimates.
