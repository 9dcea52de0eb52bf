route_13: the grade's RTL routed at 833 ps
==========================================

route_13 is the first routed run of the 1.2 GHz grade's RTL (commit ``ed3d220``: the ingest kind register, the
output queues, the walker's registered child counts and leaf feed, and the stream queue's late pop), with the
layout's constraints timing ``scan_en`` and ``test_mode`` at the shift period, the balanced tree of clock_01 and the
clock gates moved to the centroids of their registers. 4 threads, ``make final``, then ``make clock-report``,
``make cell-mix`` and ``make slvt-trace``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (route_11, 941 ps)
     - route_13 (833 ps)
   * - cells after routing / cell area
     - 91,982 / 15,342 um2
     - 90,092 / 15,302 um2
   * - SLVT share
     - 5.2%
     - 3.0% (2,718 cells)
   * - setup at SS / hold at FF, our timing report
     - +20.9 ps / +7.2 ps
     - +35.0 ps / +6.4 ps
   * - clock latency at SS, min / mean / max
     - 331.4 / 353.1 / 407.6 ps
     - 317.8 / 335.3 / 374.5 ps
   * - skew at SS / TT / FF
     - 76.2 / 48.7 / 39.4 ps
     - 56.7 / 37.6 / 29.1 ps
   * - SRAM lead at SS, min / mean / max
     - -15.9 / 21.0 / 45.2 ps
     - -10.8 / 19.5 / 34.3 ps
   * - hold buffers
     - 5,740 (3.03%)
     - 5,310 (2.86%)
   * - global-route overflow
     - 162 tracks on 145 edges
     - 109 tracks on 106 edges
   * - router violations after the repair
     - 0
     - 0

The layout's timing of ``scan_en`` at the shift period took the SLVT tree away. ``make slvt-trace`` finds a
``scan_en`` tree of 1,354 cells, 10 of them SLVT, where release 1.1 had 2,624 cells and 2,381 SLVT. The routed block's
2,718 SLVT cells are spread over the units (the ingest stager 387, the walker 341, the value compactor 302, each
offset window about 170 to 210): 649 come from synthesis, 757 from global placement, 843 from the tree step's
repair and 426 from global routing's.

Setup closes with margin at SS after the flow's repair. The tree is the open item: its own report gives 336.5 to
367.2 ps and 30.8 ps of skew, but the clock report reads 56.7 ps over all ``clk`` registers after extraction, and the
hold buffers (2.86%) are far over the grade's 1.5%. The tree builder picked RVT buffers for this tree (clock_01 had
LVT), which added about 50 ps of latency. Global routing still leaves 109 tracks over the adjusted capacity, around the
offset tiles' channel mouths and at bitmap 4, all on edges with free tracks, which the detailed router cleared.

The overflow is counted on the first global route; the incremental routes of the repair after it end at 67 tracks,
which is what the detailed router starts from. A placer target density of 0.58, the placed utilization, in place of
0.62 left 85 tracks (46 after the repair) on the same RTL, but it spread the windows' logic out of their channels:
placed WNS fell to -176.8 ps (bitmap window 1's command queue, offset window 2's fetch queue) against -58.5 ps at
0.62. The flow keeps 0.62, and the overflow stays open.
