route_03: denser M7 and M8 straps for the value window's corner
=================================================================

signoff_01 failed the static drop on route_02 at the lane 3 register file, the easternmost macro::

    fail drop/VDD: 4.0987 % (at most 3), 28.7 mV at u_value_window.u_lane_3.u_macro (341.356, 70.944)
    fail drop/VSS: 4.5963 % (at most 3), 32.2 mV at u_value_window.u_lane_3.u_macro (341.356, 70.56)

Cells away from the value window dropped 3 to 9 mV, and the window's region (x 275 to 347 um, y 40 to 100 um)
14 to 29 mV. Its four register files draw 10.9 mW each in sign-off's count (5.9 mW of Liberty power and the
specification's 5 mW), and the last M7 and M8 straps end at about x = 339 um, so the east half of lane 3 had
neither above it and the nearest M9 strap was 10 um away.

We estimated the drop of grid variants with OpenROAD's own analysis on the route_02 DEF, with sign-off's power of
each instance and the macro figures added, and the grid rebuilt for each variant. On the route_02 grid the
estimate read 27.5 and 31.2 mV, within 4% of sign-off's, so the variants below are scaled by that factor. They are
estimates on the routed placement, with signal wires left out.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Supply share of the tracks
   * - route_02
     - 28.7 mV (4.09%)
     - 32.2 mV (4.59%)
     - M7 20%, M8 30%
   * - M5 straps over the register files at 1.35 um
     - 27.0 mV (3.86%)
     - 30.1 mV (4.30%)
     - M5 over those macros 28%
   * - M7 at 5.4 um
     - 18.9 mV (2.69%)
     - 21.5 mV (3.07%)
     - M7 40%
   * - M8 at 10.8 um
     - 18.5 mV (2.65%)
     - 22.0 mV (3.15%)
     - M8 59%
   * - M7 at 5.4 um, 0.416 um wide, and M8 at 10.8 um
     - 13.1 mV (1.88%)
     - 15.6 mV (2.23%)
     - M7 31%, M8 59%

The last row went into ``flow/pdn.tcl``. M8 carries no signal, so its straps cost nothing, and M7, the top signal
layer, keeps 69% of its tracks. Denser macro straps on M5 barely helped, since the drop lies in the stack above.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_02
     - route_03
   * - static drop VDD / VSS, sign-off
     - 4.10% / 4.60%
     - 1.90% / 2.27% (13.3 / 15.9 mV)
   * - power, TT, workload on the final netlist
     - 195.5 mW
     - 195.8 mW
   * - detailed route violations, router / after the repair
     - 3 / 0
     - 0 / 0
   * - global route, gcell edges over the adjusted capacity
     - 64
     - 58
   * - hold buffers, tree step / global route
     - 985 / 1,069
     - 1,117 / 1,427
   * - hold buffer area, share of cell area
     - 0.98%
     - 1.19%
   * - cells after routing, SLVT share
     - 113,722, 6.1%
     - 111,936, 1.8%
   * - setup WNS, SS, sign-off (signoff_01 / signoff_02)
     - +56.4 ps
     - +27.2 ps
   * - hold WNS, FF, sign-off
     - +7.0 ps
     - +6.2 ps
   * - setup WNS, SS (own clock report)
     - +56.1 ps
     - +19.8 ps
   * - clock skew at the registers, SS / FF
     - 33.4 / 28.7 ps
     - 38.7 / 20.2 ps
   * - SRAM clock ahead of its registers, SS, min / mean / max
     - 1.5 / 25.8 / 47.2 ps
     - 1.0 / 22.6 / 46.7 ps

The grid changed the placement, and setup lost 29 ps at SS in sign-off's reading while hold buffers rose by a
quarter. The own clock report times the paths 7 ps worse than sign-off and serves only for the tree's figures. At FF two SRAM
clock pins now trail their registers by up to 3.1 ps, and the worst hold slack at the macros' inputs is 31.3 ps,
so they need no hold buffer. The scan flush, the BIST run on the final netlist and the layout checks pass on
route_03, and the whole sign-off run on it passed (``runs/signoff_02.rst``).
