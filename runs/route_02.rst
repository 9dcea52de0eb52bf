route_02: SRAM clock buffers and a repair of the router's last violations
==========================================================================

route_02 took the route_01 settings with the two fixes that run called for. Every macro has its own clock
buffer beside its pin edge, driven from the net two levels above the nearest leaf net, and the scan port buffers
have plain names. The run reached a GDS from the same netlist (``47185c4`` RTL, 96,179 cells) at eight threads.
The whole sign-off run ``signoff_01`` read its layout (``runs/signoff_01.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route_01
     - route_02
   * - hold buffers, tree step / global route
     - 4,440 / 1,092
     - 985 / 1,069
   * - hold buffer area, share of cell area
     -
     - 171 um2, 0.98%
   * - cells after routing, SLVT share
     -
     - 113,722, 6.1%
   * - utilization after routing
     -
     - 59.4%
   * - global route overflow
     - 40 gcell edges
     - 64 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route violations, router / after the repair
     - 0
     - 3 / 0
   * - setup WNS, functional and BIST mode, SS / TT / FF
     - +35.0 (BIST -38) / +162 / +231 ps
     - +56.4 / +175.7 / +238.0 ps
   * - hold WNS at FF, every mode
     - -80 to -87 ps
     - +7.0 ps
   * - clock skew at the registers, SS (own report)
     - 143 to 197 ps
     - 33.4 ps
   * - SRAM clock ahead of its registers, SS, min / mean / max
     - -60 to +66 ps
     - 1.5 / 25.8 / 47.2 ps

The router left three violations after ten rounds, all on one pin, ``rdata_out[18]`` of the value lane 3 register
file, where the wire drops from M5 onto the pin beside the macro's own VDD bar on M4::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_023835_ inst:u_value_window.u_lane_3.u_macro
        bbox = (337.2600, 56.6000) - (337.2760, 56.7040) on Layer M4

``flow/route_repair.tcl`` removed the wires of that net and routed it again with the rest fixed, which gave no
violation in 10 s. It is now a stage of ``make route``.

The sign-off run found one more fault of route_01's scan stitching. Synthesis had merged every constant-zero output
onto the net named ``scan_out[0]``, and the stitching moved the port ``scan_out[0]`` to a net of its own but left the
tie net with the port's name. The sign-off command writes its netlist from the DEF and read that net as the port, so
``s_axil_bresp`` and ``s_axil_rresp`` seemed to be driven by the scan chain. The stitching now renames a tie net
that stays (``tie_low_N``). The layout with that change alone (``build/flow4``) gave the same cell and hold counts,
and the sign-off command's ``structure`` and ``equiv`` checks passed on it.

The IR drop failed on route_02 (4.10% on VDD, 4.60% on VSS, both at the lane 3 register file). route_03 changes the
grid for it.
