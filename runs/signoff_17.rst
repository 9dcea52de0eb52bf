signoff_17: the whole sign-off on route_25's block, writing the record
======================================================================

signoff_17 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` on a clean clone of ``1b23cd5`` with an empty build
folder, at 4 threads for the flow and ``-j 4`` for the sign-off command, on CPUs 7 to 14. It rebuilt route_25's
block, and its final DEF equals route_25's byte for byte. The target took about two hours and 40 minutes, the
sign-off command about two hours and 20 minutes of it::

    SIGNOFF PASS levelgen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    make signoff: PASS

Every check of the command that applies passed: design, size, structure, placement, grid, LVS, equivalence and the
rtl check, crossings, parasitics, electrical (19 of 19), slack (54 of 54), corners (14 of 14), coverage (99.7% of
lines, 98.8% of branches), macros, power, bench (15 of 15), drop, routing, gate-level simulation (24 of 24),
exceptions, clocks (27 of 27), constraints, SDC, DRC on the command's sample, mutants, goals (13 of 13) and both
planted faults. The record check wrote 19 figures to ``runs/signoff.csv``. The lock check had nothing to compare
in the clone, which has no copy of the locked files beside it. ``signoff lock`` in the working checkout passed on the
same files.

A first start of the target with ``SIGNOFF_ARGS="--record --release"`` built the block and then stopped at the
command's start (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``). The run above reused that build. No release run was made on route_25, since it takes about two hours and 40
minutes more.

The project's own checks of ``make signoff`` all passed: the layout checks (utilization open at 59.80%, as listed),
the scan flush of all 16 chains of 1,553 to 1,554 flops, the reset check on the final netlist, the cell mix (SLVT
4.6%, hold buffers 0.94%), the drop check, the BIST run on the final netlist (17 of 17), the clock report, the
hand-off views, the reports, the port report and the exception check at the macro pins (func and bist).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_15 (route_24)
     - signoff_17 (route_25)
   * - setup WNS at SS, func and bist / shift (ps)
     - +41.0 / +5,454
     - +55.7 / +5,458
   * - hold WNS at FF, every mode (ps)
     - +9.0
     - +7.2
   * - clock latency / skew at SS, the command's (ps)
     - 277.7 / 24.3
     - 270.5 / 22.5
   * - workload power at TT / macros (mW, goal at most 209)
     - 203.1 / 165.2
     - 202.4 / 165.3
   * - static drop, VDD / VSS
     - 1.68% / 1.81%
     - 1.68% / 1.81%
   * - cell area (um2, goal at most 16,500) / synthesized cells (goal at most 88,000)
     - 16,258 / 80,688
     - 16,128 / 81,050
   * - registers / timed endpoints
     - 24,863 / 157,774
     - 24,863 / 157,774
   * - mutants, all / control
     - 27 of 30 (90.0%) / 19 of 20 (95.0%)
     - 27 of 30 (90.0%) / 19 of 20 (95.0%)
   * - DRC markers in rules that stock blocks break, not judged
     - 99,139
     - 99,093
   * - workload: cycles / against the model / slots a cycle
     - 6,598 / 100.4% / 8.000
     - 6,596 / 100.4% / 8.000

The mutant survivors are again 13 (the BIST controller's drain count), 14 (the datapath idle flag's reset value), 16
(the value window's ring-full compare) and 106 (the offset window's spare word flag), and no better test was written
for them in this round. The planted fault ``value_last_row`` was caught by the compactor's ``a_low_ready`` assertion
in the directed run.

The worst setup path at SS rose by 14.7 ps and the worst hold path at FF fell by 1.8 ps, both with the layout's
run-to-run spread. The compactor's new read enables were not among the 30 worst placed paths of route_25. The
cell area fell by 130 um2, mostly in hold buffers (``runs/route_25.rst``).
