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
reset check passed on the merged RTL. No group then ended a batch in a null or empty list, where the close has no
range to ride on. The review below found that case.

Review findings
---------------

A review of the change (levelgen design review, section Review of the batch close) found two more losses of two
cycles a batch: a close that comes alone, below a batch whose last list is null or empty, reached the leaf validity
window before word 0 of the next segment was read (B1), and a last list whose leaves cross from one validity word to
the next never started the early read (B2). It also showed that short batches with more beats than model cycles run
at the ingest port's beat rate (B3), so the rate test's bound became 105% of the larger of the model's cycles and the
batch's beats (``6992e65``). Commit ``954a5ee`` reads word 0 early for a lone close and one cycle before a last chunk
that crosses into the next word. Figures from the bench's fourth run, before on the merge of ``6992e65`` and after on
the merge of ``954a5ee``:

.. list-table::
   :header-rows: 1

   * - group (twelve batches)
     - model, beats
     - before
     - after
   * - D = 1, list and leaf nullable, 15 rows of 8 then a null row
     - 16, 13
     - 17.64 (fail)
     - 16.00
   * - same, then an empty row
     - 16, 13
     - 18.00 (fail)
     - 16.00
   * - same, then a null row over 8 leaves
     - 16, 13
     - 18.00 (fail)
     - 16.00
   * - D = 1, leaf nullable, 15 rows of 8 then an empty row
     - 16, 12
     - 18.00 (fail)
     - 16.00
   * - D = 2, all nullable, a row of 8 x 8, one of 7 x 8, then a null row
     - 18, 14
     - 20.00 (fail)
     - 18.00
   * - D = 1, leaf nullable, a row of 6 then 32 rows of 8
     - 33, 22
     - 35.00 (fail)
     - 33.00
   * - same, list and leaf nullable
     - 33, 23
     - 35.00 (fail)
     - 33.00
   * - D = 1, list and leaf nullable, 4 rows of 8
     - 4, 6
     - 5.00
     - 5.18

Every earlier group kept its figure, and the workload run stayed at 6,598 cycles. All twelve runs, the 48
random-start runs and the reset check passed on the merged RTL. Placed at 833 ps the change moved the worst slack
from +24.4 to +16.4 ps on a path that it does not touch (bitmap window 1's position register into its output queue).
The review did not work through soft resets or error halts in the cycle of a close, schema changes between batches,
or a next segment that wraps a window's ring, and no test was written for them.
