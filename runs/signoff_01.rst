signoff_01: first whole sign-off run
====================================

The sign-off command ran once whole on the route_02 layout (``signoff run signoff/levelgen.toml -j 4``, 67 minutes,
patience 3). The verdict was SIGNOFF FAIL, with 24 checks passed and five failed::

    FAIL  structure    4 of 6 items passed, 62 s
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": s_axil_wdata[10], ...
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": s_axil_bresp[0]
    FAIL  equiv        5 of 6 items passed, 524 s
            fail outputs: 4 of 695 outputs differ from the synthesised netlist: s_axil_bresp[0], s_axil_bresp[1], ...
    FAIL  rtl          4 of 6 items passed, 974 s
            fail outputs: 4 of 695 outputs differ from the RTL: s_axil_bresp[0], s_axil_bresp[1], ...
    FAIL  ir           0 of 2 items passed, 1904 s
            fail drop/VDD: 4.0987 % (at most 3), 28.7 mV at u_value_window.u_lane_3.u_macro (341.356, 70.944)
            fail drop/VSS: 4.5963 % (at most 3), 32.2 mV at u_value_window.u_lane_3.u_macro (341.356, 70.56)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for levelgen: run once with --record, and commit it

Passed: lock, placement, size, design, grid, LVS, crossings, parasitics, electrical, slack (54 items, every mode and
corner), corners, power, bench, coverage, macros, routing, gate simulation, DRC, mutants, exceptions, constrained,
clocks, sdc and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_01
   * - setup slack, func and bist, SS / TT / FF
     - +56.4 / +175.7 / +238.0 ps
   * - hold slack, func and bist, SS / TT / FF
     - +22.3 / +12.4 / +7.0 ps
   * - setup slack, shift, SS
     - +5.33 ns
   * - power, TT, workload run on the final netlist
     - 195.5 mW, of which macros 144.3 mW
   * - lines / branches covered
     - 99.7% / 99.2%
   * - mutants caught, all / control logic
     - 86.7% / 95.0%
   * - DRC violations (judged rules)
     - 0, with 67,857 markers in 14 rules that stock blocks break too
   * - router violations
     - 0

Causes and fixes:

- ``structure``, ``equiv`` and ``rtl`` came from the tie net that kept the name ``scan_out[0]`` (see
  ``runs/route_02.rst``). The register port's upper write-data bits and strobes are unread by design, and its
  response outputs are constant, so both are listed under ``[[allow]]`` with their reasons. On the renamed layout
  ``structure`` and ``equiv`` passed (``--only structure,equiv``).
- ``ir`` is the grid's, fixed in route_03 (``runs/route_03.rst``).
- ``record`` needs a run with ``--record``, which the next whole run makes.

The macro power counts each macro's Liberty power (about 3.0 mW for each RAM and 5.9 mW for each register file)
and the specification's figure (4, 6 and 5 mW) on top of it, so the macros come to 144.3 mW against the
specification's 82 mW. The drop is judged with that sum. The mutant check's survivors are in
``runs/mutants_02.rst``.
