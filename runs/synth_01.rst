synth_01: first synthesis of the whole RTL
==========================================

The first synthesis of the connected top, at SLOTS = 8 and the slow corner, gave 93,875 cells
where the plan counts on about 50,000. The locked ceiling of 100,000 cells still holds, so the
size check would pass, but the floorplan grows with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - synth_01
   * - cells
     - about 50,000
     - 93,875
   * - cell area
     - 8,500 um2
     - 13,363 um2
   * - flops
     - about 11,500 (16 chains of 720)
     - 21,540
   * - SLVT share
     - at most 32%
     - 3.5%

The flops explain most of it. Counted by unit, the bitmap windows hold 6,014, the offset windows
4,524, the stager 3,673, the compactor 2,878 and the walker 2,510, against about 790 for each
bitmap channel in the plan. Every register is kept by name for the sign-off RTL check, which
adds a few percent, and nothing was padded or cut.

SLOTS stays at 8. Going down to 6 would cost rate, and the flop count is in the windows' queues
and staging rather than in the slot logic (the slot evaluator has 99 flops). The count goes to
the integrator as it stands.
