signoff_18: the whole sign-off on route_26's block, writing the record
======================================================================

signoff_18 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` on a clean clone of ``4bf0fab`` with an empty build
folder, at 4 threads for the flow and ``-j 4`` for the sign-off command, on CPUs 7 to 14. It rebuilt route_26's
block, and its final DEF equals route_26's byte for byte. The target took 2 hours and 25 minutes::

    SIGNOFF PASS levelgen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    make signoff: PASS

Every check of the command that applies passed: design, size, structure, placement, grid, LVS, equivalence and the
rtl check, crossings, parasitics, electrical (19 of 19), slack (54 of 54), corners (14 of 14), coverage (99.7% of
lines, 98.8% of branches), macros, power, bench (15 of 15, ``value_lap`` in the first run), drop, routing,
gate-level simulation (24 of 24), exceptions, clocks (27 of 27), constraints, SDC, DRC on the command's sample,
mutants, goals (13 of 13) and both planted faults. The record check wrote its figures to ``runs/signoff.csv``. The
lock check had nothing to compare in the clone, which has no copy of the locked files beside it. ``signoff lock`` in
the working checkout passed on the same files.

The project's own checks of ``make signoff`` all passed: the layout checks (utilization open at 59.78%, as listed),
the scan flush of all 16 chains of 1,555 to 1,556 flops with the 34 macro enable pins held at 0 for 3,144 cycles,
the reset check on the final netlist, the cell mix (SLVT 5.2%, hold buffers 0.87%), the drop check, the BIST run on
the final netlist (17 of 17 in 5,131 cycles), the clock report, the hand-off views, the reports, the port report and
the exception check at the macro pins (func and bist).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_17 (route_25)
     - signoff_18 (route_26)
   * - setup WNS at SS, func and bist / shift (ps)
     - +55.7 / +5,458
     - +60.3 / +5,422
   * - hold WNS at FF, func and bist / shift (ps)
     - +7.2 / +7.2
     - +2.6 / +4.1
   * - clock latency / skew at SS, the command's (ps)
     - 270.5 / 22.5
     - 266.2 / 29.1
   * - workload power at TT / macros (mW, goal at most 209)
     - 202.4 / 165.3
     - 202.7 / 165.3
   * - static drop, VDD / VSS
     - 1.68% / 1.81%
     - 1.68% / 1.81%
   * - cell area (um2, goal at most 16,500) / synthesized cells (goal at most 88,000)
     - 16,128 / 81,050
     - 16,149 / 81,120
   * - registers / timed endpoints
     - 24,863 / 157,774
     - 24,886 / 157,912
   * - wire length (m)
     - 0.959
     - 1.011
   * - mutants, all / control
     - 27 of 30 (90.0%) / 19 of 20 (95.0%)
     - 27 of 30 (90.0%) / 19 of 20 (95.0%)
   * - DRC markers in rules that stock blocks break, not judged
     - 99,093
     - 99,168
   * - workload: cycles / against the model / slots a cycle
     - 6,596 / 100.4% / 8.000
     - 6,596 / 100.4% / 8.000

The worst hold path at FF is now an ingest input, ``s_ingest_tdata[159]`` into a stager entry, at +2.6 ps in func
and bist. The inputs have a minimum delay of 0, so this margin rests on how early the clock reaches the stager's
port registers. Why it fell by 4.6 ps from route_25 was not traced. The command's skew rose from 22.5 to 29.1 ps,
within the grade's 35 ps. The worst setup path at SS runs from the offset
window of depth 3 to its list reader in the walker, at +60.3 ps. The wire length grew by 5%, with the first global
route's overflow down from 188 to 142 tracks (``runs/route_26.rst``).

The mutant survivors are again 13 (the BIST controller's drain count), 14 (the datapath idle flag's reset value), 16
(the value window's ring-full compare) and 106 (the offset window's spare word flag), and no better test was written
for them in this round.

Commits after ``4bf0fab`` change documents and one comment of the value compactor.

A release run (``make signoff SIGNOFF_ARGS=--release THREADS=4``) on a clean clone of ``0777ea3``, which holds this
record, rebuilt the same final DEF byte for byte. It was stopped after 2 hours and 54 minutes, before the command's
verdict, to end the session's work in time. Of the command's checks, 27 had passed (every one that applies except
``faults`` and ``record``, which were still running) and none had failed. That is no release result, and the
release run stays as signoff_16 on route_24.
