route_25: the compactor's early read, placed and routed
=======================================================

route_25 builds the RTL of ``759772e``, in which the value compactor reads the lower rows of a head group that waits
in its queue (``runs/rate_03.rst``). Constraints, floorplan, tree and repair settings are route_24's. Run with ``make
final report`` at 4 threads, then ``make clock-report cell-mix check-layout macro-exceptions`` on its routed block.
An earlier build of the first form of the change (``8cea54f``, which also compared the last rows read with an
arriving group) placed at +21.3 ps with 13,297 um2 of synthesized cells and was not carried further.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_24
     - route_25
   * - synthesized cells / area (``build/synth/count.txt``)
     - 80,688 / 13,285 um2
     - 81,050 / 13,309 um2
   * - flops
     - 24,863
     - 24,863
   * - starting utilization, floorplan database (``make check-layout``)
     - 59.69%
     - 59.80%
   * - placed WNS / TNS at SS, func (ps)
     - +26.0 / 0
     - +33.2 / 0
   * - global-route overflow, first route / after the repair (tracks)
     - 184 / 146
     - 188 / 141
   * - routed timing repair: setup at SS / hold at FF (ps)
     - +42.3 / +9.1
     - +47.7 / +7.3
   * - router violations before / after the repair step
     - 3 / 0
     - 6 / 0
   * - skew at SS / TT / FF, our clock report (ps)
     - 23.5 / 19.2 / 19.5
     - 20.8 / 19.8 / 22.1
   * - SRAM lead at SS, min / mean / max (ps)
     - 16.0 / 25.7 / 36.4
     - 20.8 / 31.0 / 38.9
   * - hold buffers (``make cell-mix``)
     - 3,680 (1.89%)
     - 1,811 (0.94%)
   * - cells / cell area / SLVT share
     - 96,123 / 16,258 um2 / 4.5%
     - 93,745 / 16,128 um2 / 4.6%

The early read adds four cells and 2.2 um2 to the value compactor in a synthesis of that module alone at 833 ps
(12,881 to 12,885 cells, RVT only). The whole netlist grew by 24.5 um2 and its flops by 12 um2 after the scan swap
(73 more flops at twice the drive), spread over most cell kinds, so the starting utilization rose from 59.69% to
59.80% with a netlist that differs only in the compactor. The first form of the change synthesized 12 um2 smaller
than this one, in the same way. We did not tune synthesis to win the area back. The placed timing rose to +33.2 ps.
The worst placed paths are the offset windows' reads and the ingest stager's port registers, as before, and the new
read enables of the value window are not among the 30 worst.

The hold repair after the tree found 2,102 failing endpoints (2,247 on route_24) and added 855 buffers (1,910), and
the repair after global routing added 877 for 83 endpoints (1,744 for 112). The hold buffers take 0.94% of the cell
area, which is within the grade's plan of 1.5% again. Why the tree-stage repair needed half the buffers for nearly
as many endpoints was not traced. The skew stays within the grade's 35 ps.

The first global route leaves 188 tracks over the derated capacity on 181 gcell edges, and 141 after the repair's
reroutes. Most of the overflow edges lie in the gap between the offset row and the bitmap row near x = 180 um and in
the channel below it, and the tightest area is at (179, 100) um (route_24: (152, 82) um). The detailed router's
repair step left 0 violations. The starting utilization and
the overflow stay open in ``signoff/pending``, each a little off route_24's figure: the utilization by 0.11 points
and the first route by 4 tracks, while the route after the repair has 5 fewer.
