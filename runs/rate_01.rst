rate_01: batch closes and the back-to-back rate
===============================================

The rate test gained eleven groups of short batches, each sent twelve times back to back from the first beat with
no two value beats more than two cycles apart, and its bound became exact: the cycles between the first and the last
batch's end against 105% of the model's cycles for the batches after the first, with no rounding (``9ebfe6a``). On
the RTL of ``507b20f`` six of the eleven groups failed. Every nullable level cost about two cycles at each batch
boundary and a batch with nothing nullable one, because the readers and windows hand on at most one list or chunk a
cycle, the walker's own rate, and a batch's close took a slot of its own in the list readers, the leaf feed and
the bitmap windows. A bitmap window also dropped its words at the close and read the next batch's first word only
after it.

In ``a0d8143`` the close rides on the batch's last pair, range and chunk wherever there is one, and a bitmap window
reads word 0 of the next batch's segment as soon as it sees the last range end in its current word (levelgen plan,
section Look-ahead readers). Figures from the bench's fourth run (``RATE`` lines), before on ``9ebfe6a`` alone and
after on the merge of both commits:

.. list-table::
   :header-rows: 1

   * - group (twelve batches)
     - model
     - before
     - after
   * - D = 1, list and leaf nullable, 16 rows of 8
     - 16
     - 21 (fail)
     - 16.00
   * - same, 32 rows of 8
     - 32
     - 37 (fail)
     - 32.00
   * - same, 64 rows of 8
     - 64
     - 69 (fail)
     - 64.00
   * - same, 128 rows of 8
     - 128
     - 133
     - 131.36
   * - D = 1, leaf nullable, 64 rows of 8
     - 64
     - 67
     - 64.82
   * - D = 1, nothing nullable, 16 rows of 8
     - 16
     - 17 (fail)
     - 16.00
   * - D = 1, nothing nullable, 64 rows of 8
     - 64
     - 65
     - 65.91
   * - D = 2, all nullable, 2 rows of 8 x 8
     - 18
     - 21 (fail)
     - 18.00
   * - D = 4, all nullable, 1 row of 1 x 1 x 16 x 8
     - 19
     - 21 (fail)
     - 19.00
   * - D = 2 and D = 4, nothing nullable
     - 18, 19
     - 18, 19
     - 18.00, 19.00

The groups of 64 and 128 rows of 8 leaves stay a little above the model because their value beats keep the value
window's write port busy in every cycle (two rows a beat, one row a cycle), so any cycle that the port loses at a
batch boundary is not made up. They stay within the 105% bound. The workload run went from 6,627 to 6,598 cycles
(100.8% to 100.4% of the model, ``inner_rate`` 7.835 to 8.000). All twelve runs, the 48 random-start runs and the
reset check passed on the merged RTL. A close with no range to ride on (a batch whose last list at a depth is null
or empty) still takes a cycle in the leaf feed and the leaf window; no test shows it costing the walker a cycle,
since that list costs one anyway, and none was written to hold it.
