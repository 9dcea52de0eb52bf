signoff_14: the whole sign-off on route_23's block, writing the record
=====================================================================

signoff_14 is ``make signoff SIGNOFF_ARGS=--record`` on a checkout of ``563930e`` with an empty build folder, at 4
threads for the flow and ``-j 4`` for the sign-off command, on CPUs 7 to 14. Its block is route_23, and a clean clone
of ``01ceda8`` built the same final DEF byte for byte. The command took about two hours and five minutes::

    SIGNOFF FAIL levelgen (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
    levels, record

The one failed item is the pending list, not the score. The mutant check met both bars (26 of 30, 86.7%, and 19 of
20 in control logic, 95%) and then failed because the pending row of the mutant score, which the run had read at its
start, no longer named anything that fails::

    FAIL  mutants      2 of 3 items passed, 7646 s
      fail pending/all: nothing fails under the pending row levelgen:mutants:all: remove the row

The row was removed in ``3eea87f`` while the run went on, and CI's sign-off run of ``01ceda8`` then passed the mutant
check with the same draw and survivors (``runs/mutants_05.rst``). Every other check passed: lock, design, size,
structure, placement, grid, LVS, equivalence and the rtl check, parasitics, electrical (19 of 19), slack (54 of 54),
corners, crossings, power, coverage (99.7% of lines, 98.8% of branches), drop, macros, bench (15 of 15), routing,
gate-level simulation (24 of 24), exceptions, constraints, clocks (27 of 27), SDC, DRC on the command's sample, goals
(13 of 13) and both planted faults.

The project's own checks of ``make signoff`` all ran and passed: the layout checks (utilization open, as listed),
the scan flush of all 16 chains of 1,479 to 1,480 flops, the reset check on the final netlist, the cell mix, the drop
check, the BIST run on the final netlist (17 of 17 in 5,131 cycles), the clock report, the hand-off views, the
reports, the port report and the exception check at the macro pins (func and bist pass). The target's summary also
listed the clock report, views, reports, port report and exception check as failed. Those five lines were written
at the run's start by a dry run (``make -n signoff``) in the same checkout, which executes the loop's recursive make
lines; the list file was last written before the loop began, and the five checks ran again by hand afterwards with
exit 0.

Before and after
----------------

signoff_12 is the grade's previous record (route_21, ``d2701e2``). Figures of the sign-off command unless a make
target is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_12 (route_21)
     - signoff_14 (route_23)
   * - setup at SS: ``func`` and ``bist`` / ``shift``
     - +39.4 ps / +5.51 ns
     - +40.8 ps / +5.47 ns
   * - setup at TT / FF, ``func`` and ``bist``
     - +151.1 / +205.1 ps
     - +147.5 / +203.5 ps
   * - hold at SS / TT / FF, every mode
     - +21.9 / +13.5 / +7.3 ps
     - +23.7 / +14.0 / +8.4 ps
   * - clock skew, the command's count / our clock report at SS
     - 16.2 / 16.6 ps
     - 25.9 / 24.7 ps
   * - port skew, clock slew
     - 8.6 ps, 35.8 ps
     - 14.3 ps, 33.9 ps
   * - hold buffers, SLVT share (``make cell-mix``)
     - 0.73%, 4.0% of 87,631 cells
     - 1.20%, 3.9% of 91,031 cells
   * - workload power at TT
     - 200.0 mW (macros 165.2)
     - 201.0 mW (macros 165.3), goal at most 209
   * - static drop, VDD / VSS
     - 1.68% / 1.80%
     - 1.68% / 1.80%
   * - cell area, synthesized cells, registers
     - 14,930 um2, 76,061, 23,110
     - 15,505 um2, 77,976, 23,669
   * - wire length, timed endpoints, exceptions
     - 881,036 um, 147,254, 4
     - 887,689 um, 150,598, 3
   * - workload cycles, against the cost model, inner rate
     - 6,627, 100.8%, 7.835
     - 6,598, 100.4%, 8.000
   * - mutants, control
     - 25 of 30, 20 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines / branches
     - 99.7% / 98.9%
     - 99.7% / 98.8%

The exception count fell by one because the bist mode no longer holds the BIST select registers. The power, drop
and macro figures rest on the SRAMs' typical-only views and the specification's macro power scaled to 1.2 GHz, so
they are estimates. No release run (``--release``) was made on this block.
