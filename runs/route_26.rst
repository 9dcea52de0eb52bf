route_26: value-row numbers in 9 bits, placed and routed
========================================================

route_26 builds the RTL of ``fd89d34``, in which value-window row numbers carry 9 bits instead of 8 (levelgen plan,
section Value path; design review, finding V1). Constraints, floorplan, tree and repair settings are route_25's. Run
with ``make final report`` at 4 threads, then ``make clock-report cell-mix check-layout macro-exceptions`` on its
routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_25
     - route_26
   * - synthesized cells / area (``build/synth/count.txt``)
     - 81,050 / 13,309 um2
     - 81,120 / 13,327 um2
   * - flops
     - 24,863
     - 24,886
   * - starting utilization, floorplan database (``make check-layout``)
     - 59.80%
     - 59.78%
   * - placed WNS / TNS at SS, func (ps)
     - +33.2 / 0
     - +33.4 / 0
   * - global-route overflow, first route / after the repair (tracks)
     - 188 / 141
     - 142 / 117
   * - routed timing repair: setup at SS / hold at FF (ps)
     - +47.7 / +7.3
     - +51.5 / +6.4
   * - router violations before / after the repair step
     - 6 / 0
     - 0 / 0
   * - skew at SS / TT / FF, our clock report (ps)
     - 20.8 / 19.8 / 22.1
     - 25.4 / 26.5 / 29.2
   * - SRAM lead at SS, min / mean / max (ps)
     - 20.8 / 31.0 / 38.9
     - 19.3 / 29.1 / 39.4
   * - hold buffers (``make cell-mix``)
     - 1,811 (0.94%)
     - 1,626 (0.87%)
   * - cells / cell area / SLVT share
     - 93,745 / 16,128 um2 / 4.6%
     - 93,918 / 16,149 um2 / 5.2%

The change adds 23 flops: one row bit in the walker's row register, its setup queue entries and step registers, the
slot evaluator's group registers, the three group queue entries' base, next and top rows, the release target and the
two ring pointers. The two 32-bit counters of the span assertion are read by nothing else and are not synthesized.
The netlist grew by 70 cells and 17.4 um2, but its flops came out with smaller drive on average after the scan swap
(9,072.6 um2 of scan flops against 9,076.1), so the starting utilization fell by 0.02 points to 59.78%.

The placed timing is +33.4 ps. The hold repair after the tree found 2,327 failing endpoints and added 1,023 buffers,
and the repair after global routing added 582 for 72 endpoints. The hold buffers take 0.87% of the cell area. The
clock skew rose to 25.4 ps at SS and 29.2 ps at FF in our clock report, within the grade's 35 ps. Why it rose by 5 to
7 ps with an unchanged tree setup was not traced.

The first global route leaves 142 tracks over the derated capacity on 136 gcell edges, and 117 on 116 after the
repair's reroutes. The overflow edges lie between the offset row and the bitmap row from x = 120 to 200 um, the
tightest at (180, 101) um, as in route_25. The detailed router reached 0 violations before its repair step. Both
figures stay open in ``signoff/pending`` with route_26's values, which are below route_25's.
