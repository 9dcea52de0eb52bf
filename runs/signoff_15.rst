signoff_15: the whole sign-off on route_24's block, writing the record
=====================================================================

signoff_15 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` on a clean clone of ``bdfe6b2`` with an empty build
folder, at 4 threads for the flow and ``-j 4`` for the sign-off command, on CPUs 7 to 14. It rebuilt route_24's
block, and its final DEF equals route_24's byte for byte. The target took about two and a half hours, the
sign-off command about two hours of it::

    SIGNOFF PASS levelgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: PASS

Every check of the command passed: lock, design, size, structure, placement, grid, LVS, equivalence and the rtl
check, crossings, parasitics, electrical (19 of 19), slack (54 of 54), corners (14 of 14), coverage (99.7% of lines,
98.8% of branches), macros, power, bench (15 of 15), drop, routing, gate-level simulation (24 of 24), exceptions,
clocks (27 of 27), constraints, SDC, DRC on the command's sample, mutants, goals (13 of 13) and both planted
faults. The record check wrote 19 figures to ``runs/signoff.csv``.

The project's own checks of ``make signoff`` all passed: the layout checks (utilization open at 59.69%, as listed),
the scan flush of all 16 chains of 1,553 to 1,554 flops, the reset check on the final netlist, the cell mix (SLVT
4.5%, hold buffers 1.89%), the drop check, the BIST run on the final netlist (17 of 17 in 5,131 cycles), the clock
report, the hand-off views, the reports, the port report and the exception check at the macro pins (func and bist).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_14 (route_23)
     - signoff_15 (route_24)
   * - setup WNS at SS, func and bist / shift (ps)
     - +40.8 / +5,470
     - +41.0 / +5,454
   * - hold WNS at FF, every mode (ps)
     - +8.4
     - +9.0
   * - clock latency / skew at SS, the command's (ps)
     - 268.7 / 25.9
     - 277.7 / 24.3
   * - workload power at TT / macros (mW, goal at most 209)
     - 201.0 / 165.3
     - 203.1 / 165.2
   * - static drop, VDD / VSS
     - 1.68% / 1.80%
     - 1.68% / 1.81%
   * - cell area (um2, goal at most 16,500) / synthesized cells (goal at most 88,000)
     - 15,505 / 77,976
     - 16,258 / 80,688
   * - registers / timed endpoints
     - 23,669 / 150,598
     - 24,863 / 157,774
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 (90.0%) / 19 of 20 (95.0%)
   * - DRC markers in rules that stock blocks break, not judged
     - 96,265
     - 99,139
   * - workload: cycles / against the model / slots a cycle
     - 6,598 / 100.4% / 8.000
     - 6,598 / 100.4% / 8.000

The mutant survivors are 13 (the BIST controller's drain count), 14 (the datapath idle flag's reset value), 16 (the
value window's ring-full compare) and 106 (the offset window's spare word flag), which the command draws again
for this RTL. Survivor 106 was already listed in ``runs/mutants_05.rst``, and no better test was written for any of
them in this round.

The cell area and power rose with the six port entries and their hold buffers (``runs/route_24.rst``) and stay
within the grade's goals. The release run signoff_16 (``--release``) of the command on the same block followed this one and passed.
