signoff_12: the whole sign-off of the grade on route_21's block, writing the record
===================================================================================

signoff_12 is ``make signoff SIGNOFF_ARGS=--record`` on a clone of ``d2701e2`` at 4 threads for the flow and
``-j 4`` for the sign-off command, on CPUs 0 to 7. The layout came from the same commit's build at 4 threads, whose
final DEF equals route_21's byte for byte (route_21 was built at ``1470f3c``; the commits between change documents,
tests and records only). The sign-off command refuses ``--release`` and ``--record`` in one run, so this run wrote
the record (``runs/signoff.csv``), whose release 1.2 figures the grade moves, and the release run followed it
(``runs/signoff_13.rst``). The command took about two hours.

::

    SIGNOFF OPEN levelgen (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
    levels, record

The one open check is the mutant score (25 of 30, 83.3%, against 85%; 20 of 20 in control logic), which stands in
``signoff/pending`` with its reasons (``runs/mutants_04.rst``). Every other check passed, among them lock, design,
bench (15 of 15), coverage (99.7% of lines, 98.9% of branches), gate-level simulation (24 of 24 on the synthesized
and final netlists), equivalence and the rtl check, crossings, slack and electrical at every corner and mode,
clocks, constraints and exceptions, power, drop, DRC on the command's sample, LVS, goals (13 of 13) and both
planted faults. The project's own checks of ``make signoff`` all passed: layout checks, scan flush of all 16 chains,
reset check on the final netlist, cell mix, drop check, BIST run on the final netlist (17 of 17 in 5,131 cycles),
clock report, reports, port report and the hand-off views with the view check.

Before and after
----------------

Release 1.2 is signoff_10 (eco_02 on route_11's block, 941 ps); release 1.3 is this run (route_21, 833 ps).
Figures of the sign-off command unless a make target is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (941 ps)
     - Release 1.3 (833 ps)
   * - setup at SS: ``func`` and ``bist`` / ``shift``
     - +23.2 ps / +5.34 ns
     - +39.4 ps / +5.51 ns
   * - setup at TT / FF, ``func`` and ``bist``
     - +157.2 / +228.2 ps
     - +151.1 / +205.1 ps
   * - hold at SS / TT / FF, every mode
     - +19.2 / +11.5 / +6.9 ps
     - +21.9 / +13.5 / +7.3 ps
   * - clock skew, the command's count / our clock report at SS
     - 73.2 / 76.2 ps
     - 16.2 / 16.6 ps
   * - port skew, clock slew
     - 41.7 ps, 33.0 ps
     - 8.6 ps, 35.8 ps
   * - hold buffers (``make cell-mix``)
     - 3.06% of cell area
     - 0.73% (1,442 buffers)
   * - SLVT share (``make cell-mix``)
     - 5.2% of 92,002 cells
     - 4.0% of 87,631 cells
   * - workload power at TT
     - 176.1 mW (macros 145.7)
     - 200.0 mW (macros 165.2), goal at most 209
   * - cell area / synthesized cells
     - 15,344 um2 / 73,281
     - 14,930 um2 / 76,061
   * - global-route overflow, first route (tracks)
     - 162 (route_11)
     - 139, 100 after the repair's reroutes
   * - router violations
     - 0
     - 0
   * - static drop VDD / VSS
     - 1.48% / 1.59%
     - 1.68% / 1.80% (worst points at value lanes 1 and 3)
   * - timed endpoints
     - 145,691
     - 147,254
   * - DRC on the command's sample of 109 of 544 windows
     - 0 violations, 97,027 stock markers not judged
     - 0 violations, 97,645 stock markers not judged
   * - bench: cycles, rate, cost model, BIST cycles
     - 6,627, 7.835, 100.8%, 5,131
     - 6,627, 7.835, 100.8%, 5,131
   * - mutants / control
     - 26 of 30 / 20 of 20
     - 25 of 30 / 20 of 20 (open)

The grade's goals hold: power 200.0 mW (at most 209), cell area 14,930 um2 (at most 16,500), 76,061 synthesized
cells (at most 88,000), skew at most 35 ps and hold buffers under 1.5%. The power and drop are estimates, since the
SRAM views are typical only and the macros' power is Liberty's with the specification's figure at 1.2 GHz on top.

What this run did not cover: the DRC deck ran on the command's sample of windows, not the whole die; no dynamic
drop or current density; the batch counters' upper segment, which needs 2\ :sup:`20` batches.
