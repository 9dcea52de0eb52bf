route_24: the six-entry port buffer and the value-first offer, placed and routed
================================================================================

route_24 builds the RTL of ``941f691``: the bitmap windows' word shift during the early read, the stager's
value-first offer and its six-entry port buffer. Constraints, floorplan, tree and repair settings are route_23's.
Run with ``make final report`` at 4 threads in a worktree at ``941f691``, then ``make clock-report cell-mix
check-layout macro-exceptions`` on its routed block. The whole sign-off of ``runs/signoff_15.rst`` rebuilt and read
the same block. An earlier build of the first two changes alone (``e7909bd``, four entries) placed at +17.1 ps,
left 60 and 52 tracks of global-route overflow and had 1,969 hold buffers (1.09%). It was not signed off, since the
rate test's packed and value first orders still failed on that RTL (``runs/rate_02.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route_23
     - route_24
   * - synthesized cells / area (``build/synth/count.txt``)
     - 77,976 / 12,731 um2
     - 80,688 / 13,285 um2
   * - flops
     - 23,669
     - 24,863
   * - starting utilization, floorplan database (``make check-layout``)
     - 58.41%
     - 59.69%
   * - placed WNS / TNS at SS, func (ps)
     - +16.4 / 0
     - +26.0 / 0
   * - global-route overflow, first route / after the repair (tracks)
     - 150 / 128
     - 184 / 146
   * - routed timing repair: setup at SS / hold at FF (ps)
     - +32.8 / +8.5
     - +42.3 / +9.1
   * - router violations before / after the repair step
     - - / 0
     - 3 / 0
   * - skew at SS / TT / FF, our clock report (ps)
     - 24.7 / 23.9 / 25.6
     - 23.5 / 19.2 / 19.5
   * - SRAM lead at SS, min / mean / max (ps)
     - 12.3 / 28.0 / 39.2
     - 16.0 / 25.7 / 36.4
   * - hold buffers (``make cell-mix``)
     - 2,317 (1.20%)
     - 3,680 (1.89%)
   * - cells / cell area / SLVT share
     - 91,031 / 15,505 um2 / 3.9%
     - 96,123 / 16,258 um2 / 4.5%

The cell area rose by 753 um2 against route_23, about 120 um2 of it in hold buffers and most of the rest in the two
port entries' 1,194 flops and their clock gates. The hold repair after the tree found 2,247 failing endpoints (1,752
on the four-entry build) and added 1,910 buffers, and the repair after global routing added 1,744 more for 112
endpoints. Traced back from the final netlist, 1,530 of the
3,680 hold buffers lie on paths from the ``s_ingest_tdata`` pins and their input buffers, which now load six
registers each, and the rest are spread over the readers, queues and staging registers. The entries' clocks arrive
about 25 ps after the reference register of the port budgets at FF (192 to 197 ps against 169 ps), so each of those
paths needs some delay. On two pins read at FF, the repair after the tree left +24 ps with two buffers, and the
repair after global routing added a third ahead of the pin's input buffer, which ends the paths at +35 to +44 ps.
That third buffer looks like more than the paths need, and it was not looked into further. The grade's plan puts the
hold buffers under 1.5% of the cell area, and route_24 misses that at 1.89%. The requirement's 10% is met. The cell
area stays under the grade's goal of 16,500 um2 by 242 um2.

The overflow edges lie on M2 (37 tracks), M4 (93) and M6 (54), each one or two tracks over the derated capacity with
free tracks left, and the tightest area is at (152, 82) um, between the offset row and the south band, as in
route_23. The detailed router's repair step left 0 violations. The overflow stays open in ``signoff/pending``.
