synth_slots6: the slot count against the planned size
=====================================================

The first full synthesis (``synth_03``) gave 91,627 cells against the planned 50,000, so we tried the smallest slot
count that the requirements accept. ``SLOTS`` was set to 6 in a scratch copy of commit ``2d39116`` and synthesized
with the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``SLOTS`` = 8 (``synth_03``)
     - ``SLOTS`` = 6
   * - cells
     - 91,627
     - 90,727
   * - cell area
     - 13,279 um2
     - 13,107 um2
   * - flops
     - 21,896
     - 21,752
   * - ``inner_rate`` (testbench workload)
     - 7.835 pairs a cycle
     - 5.798 pairs a cycle

Six slots save 1% of the cells and a quarter of the rate. The size is set by the windows' staging registers, read
words and queues, which do not depend on the slot count, so ``SLOTS`` stays 8 and the corrected planned size is about
92,000 cells. The testbench at ``SLOTS`` = 6 also failed ``+test=rate``, since its cases hold the model's cycle counts
for 8 slots; that was not pursued.
