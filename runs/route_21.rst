route_21: placement and routing with a timing repair at the end of each
=======================================================================

route_21 keeps route_20's RTL, constraints, floorplan and tree settings and adds two repair stages to the flow
(commits ``658a441`` and ``ab2d45c``). Run at commit ``1470f3c``, 4 threads, ``make final``, then ``make
clock-report``, ``make timing-report``, ``make cell-mix``, ``make check-layout`` and ``make picture``; the sign-off
command's slack and electrical checks ran on the routed block with ``--only slack,electrical``.

Placement
---------

place_07 and route_20 showed placed figures that moved by more than 150 ps between netlists that differed in a unit
far away, and traced them to weak cells on long wires: the flow's placement stage repairs slew and load only, so
nothing sized a cell for its path before the tree. Placement now ends with the flow's own setup repair on the legal
placement (stage ``3_6_place_repair_timing``, 10 s), whose database the tree takes.

.. list-table::
   :header-rows: 1

   * - Figure at placement, SS, func
     - route_20 (no repair stage)
     - route_21
   * - WNS / TNS (ps)
     - -231.6 / -2,778
     - +32.8 / 0
   * - endpoints repaired
     - -
     - 137 (15,069 cells sized up, 8,139 down, 10,265 threshold swaps, 1,520 buffers in, 1,474 out)
   * - cells / cell area
     - -
     - 85,112 / 14,558 um2
   * - SLVT share
     - -
     - 4.4%

The placed figure is within 5% of the period (-42 ps) with margin, so the grade's RTL freeze is declared at the RTL
merged in ``3eff0e4`` (doc/plan.rst, section Speed grade at 1.2 GHz).

Routing
-------

On the first routed block the flow's own report left one setup path at -19.2 ps at SS and three hold endpoints at
-2.9 ps at FF (-0.8 ps in shift). The router's step now ends with a timing repair on extracted wires, in rounds that
route the changed nets again and are undone when they make timing worse: it read setup +31.3 ps and hold -2.2 ps on
the routed block, inserted 147 hold buffers, resized 382 cells, and the router then ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_20
     - route_21
   * - skew at SS / TT / FF (ps)
     - 27.4 / 25.9 / 26.4
     - 16.6 / 13.7 / 15.3
   * - gated against ungated, skew at SS (ps)
     - -
     - 15.8
   * - latency at SS, min / mean / max (ps)
     - 256.2 / 265.3 / 283.6
     - 256.5 / 266.4 / 273.2
   * - SRAM lead at SS, min / mean / max (ps)
     - 20.2 / 29.8 / 37.3
     - 18.2 / 28.2 / 36.0
   * - hold buffers
     - 2,089 (1.14%)
     - 1,442 (0.73%)
   * - sign-off command, slack check: setup at SS / hold at FF (ps)
     - not run
     - +39.4 / +7.3 (54 of 54 items passed; electrical 19 of 19)
   * - our timing report: setup at SS / hold at FF (ps)
     - +14.3 / +1.0
     - -19.2 (one endpoint) / +7.3
   * - cells / cell area
     - 88,572 / 15,392 um2
     - 87,631 / 14,930 um2
   * - SLVT share
     - 3.8%
     - 4.0%
   * - global-route overflow, first route / after the repair (tracks)
     - 114 / 78
     - 139 / 100
   * - router violations after the repair
     - 0
     - 0

Skew, hold buffers and SLVT meet the grade's targets (at most 35 ps, under 1.5%, at most 32%). The sign-off
command's slack check passes every mode and corner on this block.

Our timing report disagrees with the sign-off command on one path: bitmap window 0's arriving command register
through the 11-bit length subtract into the command queue's head (``arriving_close`` to ``head[10]``, nine full
adders) reads -19.2 ps at SS there, and -13.3 ps with the sign-off command's own SS parasitics and also with its
copies of the sequential libraries, while the sign-off command's timer and the router's repair (+31.3 ps) both have
the block's worst setup slack above +30 ps. The difference therefore lies in how our report's timer reads this path,
not in the parasitics or the libraries. The cause was not found; our report is the project's own stand-in and does
not gate, and the sign-off command's slack check decides.

Global routing
--------------

The first global route leaves 139 tracks on 136 edges over the capacity derated by the platform's 25%, 100 after
the repair's reroutes, every edge with free tracks, in the corridor between the bitmap and offset rows and at the
offset channels' mouths (doc/congestion.png). A trial on the same tree with a 15% derate on M5 to M7, which carry no
cell pins, left 54 and 36; it changes how overflow is counted more than the demand, and it did not reach zero, so
the flow keeps the platform's derate. The overflow stays open in the pending list with the earlier attempts of
route_13 and route_20.
