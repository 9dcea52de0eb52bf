route_23: the batch-close RTL and the free BIST selects, placed and routed
==========================================================================

route_23 builds the RTL of the batch-close change (``a0d8143`` and ``954a5ee``) with the constraints of
``b22415c``, in which the BIST mode leaves the select registers free and the layout's reading of ``func.sdc`` is
unchanged. Floorplan, tree and repair settings are route_21's. Run on a clone of ``9b583e6`` at 4 threads with
``make final report``; ``make clock-report`` and ``make cell-mix`` ran on its routed block, and the whole sign-off
of ``runs/signoff_14.rst`` read the same block. An earlier build of the first change alone (``8fbc0da``, route_22)
placed at +24.4 ps and left 159 and 92 tracks of global-route overflow; it was not signed off, since the review's
findings B1 and B2 changed the RTL again.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_21
     - route_23
   * - synthesized cells / area
     - 76,061 / -
     - 77,976 / 12,731 um2
   * - flops
     - 23,110
     - 23,669
   * - starting utilization, floorplan database (``make check-layout``)
     - 57.66% (measured on route_21's netlist rebuilt at ``507b20f``)
     - 58.41%
   * - placed WNS / TNS at SS, func (ps)
     - +32.8 / 0
     - +16.4 / 0
   * - global-route overflow, first route / after the repair (tracks)
     - 139 / 100
     - 150 / 128
   * - routed timing repair: setup at SS / hold at FF before and after (ps)
     - +31.3 / -2.2 to +7.3
     - +32.8 / +1.8 to +8.5 (134 hold buffers)
   * - router violations after the repair
     - 0
     - 0
   * - skew at SS / TT / FF, our clock report (ps)
     - 16.6 / 13.7 / 15.3
     - 24.7 / 23.9 / 25.6
   * - gated against ungated, skew at SS (ps)
     - 15.8
     - 24.7
   * - SRAM lead at SS, min / mean / max (ps)
     - 18.2 / 28.2 / 36.0
     - 12.3 / 28.0 / 39.2
   * - hold buffers (``make cell-mix``)
     - 1,442 (0.73%)
     - 2,317 (1.20%)
   * - cells / cell area / SLVT share
     - 87,631 / 14,930 um2 / 4.0%
     - 91,031 / 15,505 um2 / 3.9%

The change adds 559 flops and about 575 um2 of routed cells, mostly in the bitmap and offset windows. Skew, hold
buffers and SLVT stay within the grade's targets (at most 35 ps, under 1.5%, at most 32%), though skew and hold
buffers rose against route_21 with the larger netlist. The placed worst path moved to bitmap window 1's position
register into its output queue, which the change does not touch.

The overflow edges lie on M2, M4 and M6, each one or two tracks over the derated capacity with free tracks left,
and the tightest area is at (172, 82) um, between the offset row and the south band. The detailed router's repair
step left 0 violations. The overflow stays open in ``signoff/pending``.
