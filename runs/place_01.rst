place_01: first placement, reset fan-out
========================================

The first run of the whole RTL through detailed placement met every floorplan and scan target
but missed the core clock by 471 ps at the slow corner.

::

    -470.8  10  rst_n  u_offset_window_0.u_even.fail_q$_SDFFE_PP0P_/D
    -465.4  10  rst_n  u_offset_window_0.u_odd.fail_q$_SDFFE_PP0P_/D
    -451.5  10  rst_n  u_bitmap_window_0.u_sram.fail_q$_SDFFE_PP0P_/D

The worst paths all start at ``rst_n``. The reset pipeline then asserted both resets straight
from the port (``core_reset_n = rst_n & core_release_q``), so the port's 470.5 ps budget left
470 ps for a tree to every synchronous reset in the block, and ten cells of buffers took 860.
This is an RTL matter and went to its author. The flow itself needed no change.
