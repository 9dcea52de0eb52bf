checks_03: exceptions and timed paths at the SRAM macro pins
============================================================

The BIST mode used to hold every BIST select register at 1, so no at-speed mode timed the path from a select
through its collar multiplexer into the macro, which a run uses from its first operation. ``bist.sdc`` now leaves the
selects free, and ``make macro-exceptions`` checks the macro pins of func and bist on a layout database. It ran on
the placement of a build of ``507b20f`` (``build/flow/results/asap7/levelgen/base/3_place.odb`` of another
checkout), read in place, and on that build's routed
``6_final.odb``::

    make macro-exceptions CPUS=7 THREADS=1 MACRO_EXCEPTIONS_ODB=BUILD/flow/results/asap7/levelgen/base/3_place.odb

Both modes passed on the placed database::

    func: PASS, 0 exceptions at macro pins, 0 of 6657 startpoints untimed and 0 mistimed, 16655 of 25311 pairs timed at clk into 2232 input pins of 17 macros (256 more tied off), allowed untimed: 221 BIST only, 1 test port
    bist: PASS, 0 exceptions at macro pins, 0 of 6657 startpoints untimed and 0 mistimed, 25277 of 25311 pairs timed at clk into 2232 input pins of 17 macros (256 more tied off), allowed untimed: 1 test port
    macro exceptions: PASS

The 221 BIST-only registers are 13 a collar (select, two op bits, eight address bits, background and inverted) in
17 collars. None of the controller's registers reaches a macro pin directly. ``scan_en`` is the only test port in a
macro input's fan-in, and its 34 pairs are the ones left untimed in bist. The 256 tied-off pins are the write masks
of the four value lanes. ``6_final.odb`` gave the same lines.

Constraints before and after
----------------------------

The old ``bist.sdc`` was taken from the commit before the change and run in the bist session, with the same
database and the current ``func.sdc`` under it (``MACRO_EXCEPTIONS_SDC_bist=``)::

    func: PASS, 0 exceptions at macro pins, 0 of 6657 startpoints untimed and 0 mistimed, 16655 of 25311 pairs timed at clk into 2232 input pins of 17 macros (256 more tied off), allowed untimed: 221 BIST only, 1 test port
    bist: FAIL, 0 exceptions at macro pins, 6452 of 6657 startpoints untimed and 0 mistimed, 6390 of 25311 pairs timed at clk into 2232 input pins of 17 macros (256 more tied off), allowed untimed: 1 test port
    macro exceptions: FAIL in bist

All 17 select registers are in the bist report's list, for example::

    u_bitmap_window_0.u_sram.bist_select$_DFF_P_        264 of  264  u_bitmap_window_0.u_sram.u_macro/wd_in[0]
    u_offset_window_0.u_even.bist_select$_DFF_P_         74 of   74  u_offset_window_0.u_even.u_macro/wd_in[0]
    u_value_window.u_lane_0.bist_select$_DFF_P_          80 of   80  u_value_window.u_lane_0.u_macro/wdata_in[0]

The other 6,435 are the functional registers behind the collars, which the select held at 1 cut off.

.. list-table::
   :header-rows: 1

   * - ``bist.sdc``
     - select registers untimed
     - startpoints untimed
     - pairs timed at ``clk``
   * - before, selects held at 1
     - 17 of 17
     - 6,452 of 6,657
     - 6,390 of 25,311
   * - after, selects free
     - 0
     - 0
     - 25,277 of 25,311

On the routed database with its SPEF, the newly timed paths from the selects into the macros have a worst setup
slack of +98.9 ps at SS (``u_value_window.u_lane_1``, ``wdata_in[27]``) and a worst hold slack of +33.4 ps at FF
(``u_offset_window_2.u_odd``, ``addr_in[7]``). The whole bist mode at SS has the worst setup and hold of the
functional mode (-19.2 ps and +21.9 ps in the layout timer, as in route_21), so freeing the selects adds no failing
path.

Exception check on a bad input
------------------------------

The exception half of the check was seen to fail on a copy of ``bist.sdc`` with these lines added::

    set_false_path -to [get_pins u_bitmap_window_0.u_sram.u_macro/addr_in[5]]
    set_multicycle_path -setup 2 -from [get_cells {u_bitmap_window_0.base[1]$_DFF_P_}]
    set_multicycle_path -hold 1 -from [get_cells {u_bitmap_window_0.base[1]$_DFF_P_}]
    set_max_delay 500 -from [get_cells {u_bitmap_window_0.base[2]$_DFF_P_}] -to [get_pins u_bitmap_window_0.u_sram.u_macro/addr_in[*]]
    set_false_path -through [get_nets -of_objects [get_pins u_bitmap_window_0.u_sram.u_macro/addr_in[4]]]
    set_clock_groups -asynchronous -group clk -group clk_cfg
    set_disable_timing [get_cells _077912_]
    set_min_delay 10 -to [get_pins u_bitmap_window_1.u_sram.u_macro/ce_in]
    set_false_path -from [get_pins u_bitmap_window_2.u_sram.u_macro/rd_out[7]]
    set_false_path -from [get_cells {u_bitmap_window_0.written_beats[0]$_DFF_P_}] -to [get_cells {u_bitmap_window_0.written_beats[1]$_DFF_P_}]

Every line but the last reaches a macro pin. ``_077912_`` is a gate in the fan-in of a chip enable, and the last
line runs between two registers. The report named the first nine and left the last out::

    set_clock_groups          1  clock clk
    set_disable_timing        2  _077912_/A
    set_multicycle_path       4  u_bitmap_window_0.u_sram.u_macro/addr_in[2]
    set_multicycle_path       4  u_bitmap_window_0.u_sram.u_macro/addr_in[2]
    set_min_delay             1  u_bitmap_window_1.u_sram.u_macro/ce_in
    set_max_delay             3  u_bitmap_window_0.u_sram.u_macro/addr_in[3]
    set_false_path            1  u_bitmap_window_2.u_sram.u_macro/rd_out[7]
    set_false_path            1  u_bitmap_window_0.u_sram.u_macro/addr_in[5]
    set_false_path            1  u_bitmap_window_0.u_sram.u_macro/addr_in[4]

The timed-path half flagged the same multicycle and maximum delay paths, and 35 startpoints that the false paths
and the disabled gate had cut off from some of their pins::

    u_bitmap_window_0.base[1]$_DFF_P_   u_bitmap_window_0.u_sram.u_macro/addr_in[3]  captured by clk at 1666.0 ps
    u_bitmap_window_0.base[1]$_DFF_P_   u_bitmap_window_0.u_sram.u_macro/addr_in[2]  captured by clk at 1666.0 ps
    u_bitmap_window_0.base[2]$_DFF_P_   u_bitmap_window_0.u_sram.u_macro/addr_in[3]  captured by clk at 500.0 ps, path delay
    bist: FAIL, 9 exceptions at macro pins, 35 of 6657 startpoints untimed and 3 mistimed, 25203 of 25311 pairs timed at clk into 2232 input pins of 17 macros (256 more tied off), allowed untimed: 1 test port

A database path that does not exist stopped both sessions before their reports, and the verdict was
``func: FAIL, no report ...``, ``bist: FAIL, no report ...`` and ``macro exceptions: FAIL in func, bist``.
``tests/test_macro_exceptions.py`` keeps the verdict's failing cases: a FAIL line, a missing report, a report cut
before its summary, an empty one and one of the wrong mode.

Run time
--------

Both sessions together take 7 s on the placed database and 9 s on the routed one, on one CPU, so the target is in
``make check`` after ``place`` and in ``make signoff`` on ``6_final.odb``.

Not checked
-----------

- When this record was written the sign-off command had not run on the new ``bist.sdc``. It then ran its slack
  check on the same routed block with ``--only slack,sdc,constrained,exceptions`` (54 of 54 items passed; the run
  was stopped after that check), and the whole sign-off signoff_14 on route_23 passed slack, sdc, constrained,
  exceptions and clocks in every mode, with ``make macro-exceptions`` passing on its final database
  (``runs/signoff_14.rst``).
- The timed-path half looks at setup paths only. Hold on these paths is left to the sign-off command, and a
  hold-only exception is caught by the exception half alone.
- The exception half errs towards a failure. A clock in an exception's list counts as reaching every macro pin,
  and lists that each reach some macro pin count even when no single path passes through all of them.
- The shift mode is not checked, since it times the macro pins at 10 ns with the enables held off.
- The hand-off ``levelgen_bist.sdc`` of signoff_14's views loads in the view check with the new variable ahead of
  the functional constraints.
