route_04: the fixed outline, wider channels and a set SRAM clock lead
=====================================================================

The outline is now fixed at 352.08 x 159.84 um (2.203:1, 56,277 um2), and the RTL carries the value compactor's re-read
in stalls, the bounded queue reads and the first_repetition check (synthesis: 97,012 cells, 22,859 flops). We first
laid out the frozen netlist on the new outline with the old channels and read the global route. The overflow gathered
at the pin edges of bitmap 3 and of the odd offset macros of depths 2 and 3, mostly on M6, the only horizontal layer
over a macro. Tracing the overflowing nets to the named registers behind them showed each window's logic on both
sides of its odd macro: each offset window has 1,174 flops and each bitmap window 1,258, against the 790 a window that
the channels were sized for.

.. list-table::
   :header-rows: 1

   * - Run
     - Bitmap / offset / value channels, south band
     - Gcell edges over capacity after global routing
     - Setup after the global-route repair
   * - frozen netlist, old floorplan
     - 32 / 10 / 10 um, 45 um
     - 92
     - +19.5 ps
   * - offset and value channels of the first plan
     - 32 / 16 / 20 um, 45 um
     - 92
     - +19.6 ps
   * - wider offset channels
     - 32 / 24 / 20 um, 45 um
     - 41
     - +15.0 ps
   * - wider bitmap channels
     - 44 / 24 / 20 um, 45 um
     - 26
     - +24.1 ps
   * - middle row 2.16 um lower
     - 44 / 24 / 20 um, 43.2 um
     - 19
     - +16.9 ps
   * - value channels back to 10 um (route_04's floorplan)
     - 44 / 24 / 10 um, 43.2 um
     - 25 (29 with the frozen netlist)
     - not read

With 20 um value channels the router left 355 violations in front of lane 1's pins, and the repair stage made
them 1,120. With 10 um the frozen netlist routed clean. route_04 (the current RTL) left 30 violations after the
router and none after the repair stage.

The tree step now taps each SRAM's clock buffer at the level that puts it closest to 30 ps ahead of its leaf's
registers at SS, read on placement wires. After routing, ``make clock-report`` reads:

============================================ ==================
figure                                       route_04
============================================ ==================
setup, worst, SS (own report)                +12.0 ps
hold, worst, FF (own report)                 +8.2 ps
clock skew at the registers, SS / FF         30.0 / 25.5 ps
SRAM lead at SS, bitmap and offset macros    39.9 to 47.6 ps
SRAM lead at SS, value register files        1.1 to 12.9 ps
setup into the macros, worst, SS             21.4 ps
setup out of the macros, worst, SS           352.7 ps
hold at the macro inputs, worst, FF          23.8 ps
hold buffers                                 2,389
============================================ ==================

For the four value register files, which the re-read in stalls reads, the same report gives:

=================================== ============== =============== =============
read clock pin                      setup in at SS setup out at SS hold in at FF
=================================== ============== =============== =============
u_value_window.u_lane_0.u_macro     169.9 ps       357.6 ps        37.5 ps
u_value_window.u_lane_1.u_macro     177.1 ps       360.6 ps        41.6 ps
u_value_window.u_lane_2.u_macro     161.7 ps       375.0 ps        37.0 ps
u_value_window.u_lane_3.u_macro     201.7 ps       352.7 ps        34.7 ps
=================================== ============== =============== =============

``make port-report`` found 46 of the block's worst hundred setup paths running from ``s_ingest_tuser`` through the
kind decode to the slices' beat registers, with 35 to 52 ps of slack. A region for all 2,058 ingest port registers in
the south band overflowed global routing on 2,774 gcell edges and was dropped. A region for the 116 decode registers
alone was written but not judged. Not run on route_04: the whole sign-off, the static drop, the views, the reports
and the BIST run on its netlist.
