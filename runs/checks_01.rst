checks_01: the placed report stops on bad inputs
================================================

The placed report (``flow/report_placed.tcl``) was run on two damaged inputs to see it fail. The
first was a copy of ``3_place.odb`` from place_03 with the value lane 0 macro moved onto lane 1,
timed with a copy of ``func.sdc`` that lacks the output delay of ``irq``:

::

    failure check_setup: Warning: There is 1 unconstrained endpoint. (placed_check_setup.txt)
    failure macro u_value_window.u_lane_0.u_macro or its halo overlaps u_value_window.u_lane_1.u_macro
    failure check_placement: DPL-0033

The second was the undamaged layout with a copy of ``func.sdc`` whose value lane pattern names
no register:

::

    Error: bad_pattern.sdc, 54 no register matches u_value_window.u_lanes_*.bist_select*

Both runs ended with exit status 1. The layout check's own failing case is the test in
``tests/test_check_layout.py``, which CI runs.
