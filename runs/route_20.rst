route_20: the grade's RTL with the tile-split gates and the new tree
=====================================================================

route_20 joins the two lines of work: the RTL of place_07 (commit ``3f31abb``, with the kind register's candidates
and the walker's ready copies) and the clock tree of clock_02 (SLVT tree, a repeated clock branch for each SRAM macro,
a 20 ps skew limit, clock gates at their registers' centroids and split by tile in the stager and the offset
windows). Commit ``47362e1``, 4 threads, ``make final``, then ``make clock-report``, ``make cell-mix``, ``make
report`` and ``make check-layout``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_13 (``ed3d220``)
     - route_19 (clock_02)
     - route_20 (``47362e1``)
   * - skew at SS / TT / FF (ps)
     - 56.7 / 37.6 / 29.1
     - 30.8 / 25.5 / 26.0
     - 27.4 / 25.9 / 26.4
   * - latency at SS, min / mean / max (ps)
     - 317.8 / 335.3 / 374.5
     - 244.2 / 257.7 / 275.0
     - 256.2 / 265.3 / 283.6
   * - SRAM lead at SS, min / mean / max (ps)
     - -10.8 / 19.5 / 34.3
     - 22.4 / 29.1 / 36.9
     - 20.2 / 29.8 / 37.3
   * - hold buffers
     - 5,310 (2.86%)
     - 1,884 (1.05%)
     - 2,089 (1.14%)
   * - setup at SS / hold at FF, our timing report (ps)
     - +35.0 / +6.4
     - +20.8 / +6.5
     - +14.3 / +1.0
   * - cells / cell area
     - 90,092 / 15,302 um2
     - 87,317 / 15,005 um2
     - 88,572 / 15,392 um2
   * - SLVT share
     - 3.0%
     - 4.5%
     - 3.8%
   * - global-route overflow, first route / after the repair
     - 109 / 67 tracks
     - 149 tracks
     - 114 / 78 tracks
   * - router violations after the repair
     - 0
     - 0
     - 0 (3 before it)

Skew and hold buffers meet the grade's targets (at most 35 ps, under 1.5%) on the joined netlist. The worst hold
slack in our report is +1.0 ps at FF, inside the 5 ps margin that the flow's repair aims at, so the sign-off's own
hold check decides it. Global routing still overflows its adjusted capacity on 114 edges, all with free tracks.

The placed timing of this netlist reads -231.6 ps (TNS -2,778 ps), set by bitmap window 1's command queue count, 13
levels, which read -22.8 ps and better in earlier runs. The placed figure of a path moves by over 150 ps between
netlists that differ in a unit far away (``runs/place_07.rst``). The synthesized netlist starts at 53.95% of the core
in the layout check, against the requirement's 53%: the grade's RTL changes added about 380 um2 of cells to
release 1.1's netlist (53.2%), and the limits fix the die at release 1.1's.
