rate_03: lists of leaves after a walker step without a group
============================================================

A list of 7 leaves, an empty list and a list of 29 leaves, eight times in a batch at D = 1 with nothing nullable,
ran at 56 cycles a batch back to back against the model's 48 (116.7%), in every DMA order. The rate test's groups
held no such shape, so it passed. The bench now holds it, and the value compactor no longer loses the cycle.

Cause
-----

The empty list's walker step carries no leaf group, so the compactor's group queue drains for a cycle. The first
group of the 29 leaves starts at lane 3, so macro 1 needs two rows for it. The group enters the empty queue as its
head and learns a cycle later that its rows are written, so it cannot leave in the next tick. That tick read nothing,
which cleared the flag that the lower row of macro 1 had been read in the tick before. The group then split into two
ticks, the three-entry queue filled, and the walker waited a cycle on every such list. A null list in place of the
empty list, over no leaves or over some, does the same.

Fix
---

``8cea54f`` and ``759772e``: a tick in which a head group waits for its rows reads the lower row of each macro that
the head needs twice, as soon as the head's rows are known written, and sets the flag for it. The head then leaves
in the next tick without a split. The first form (``8cea54f``) also read the last tick's rows again for a group on
its way into an empty queue, which needed a 7-bit row compare for each macro in front of the read enables. A head
that waits always has a tick in which its rows are known written before it may leave, so the second form drops the
compares. The read row of such a tick is the head's low row, as in a split, and the read register and the age checks
see an ordinary read. A value-window read still reaches the port within 6 cycles (the compactor's age assertions
ran in every bench run), and the walker's step is unchanged.

Tests
-----

The rate set now ends with sixteen groups of twelve batches from an idle block, in the serial and the interleaved
order, each held to 105% of the model (``73bf3af``, ``d5505a8``). On the RTL before the fix (``6b4a1ee``) and on
``759772e``, in cycles a batch (``+test=rate``):

.. list-table::
   :header-rows: 1

   * - Group (both orders alike)
     - Model
     - ``6b4a1ee``
     - ``759772e``
   * - D = 1, (7, empty, 29) x 8
     - 48
     - 56.00 (116.7%)
     - 48.00
   * - D = 1, (8, empty, 29) x 8
     - 48
     - 52.00 (108.3%)
     - 48.00
   * - D = 1 nullable, (7, null, 29) x 8
     - 48
     - 56.00 (116.7%)
     - 48.00
   * - D = 1 nullable, (8, null, 29) x 8
     - 48
     - 52.00 (108.3%)
     - 48.00
   * - D = 1 nullable, (7, null over 4, 29) x 8
     - 48
     - 56.00 (116.7%)
     - 48.00
   * - D = 2, one row of (7, empty, 29) x 8
     - 49
     - 56.00 (114.3%)
     - 49.00
   * - D = 2, one row of (8, empty, 29) x 8
     - 49
     - 52.00 (106.1%)
     - 49.00
   * - D = 2, rows of one list alternating 7 and 29 leaves
     - 56
     - 56.00
     - 56.00

Fourteen of the sixteen groups fail on ``6b4a1ee``. The D = 2 group of alternating rows, whose 29-leaf lists follow
the descent of their row, runs at the model's count on both. In scratch runs on the old RTL, leads of 1 to 17 leaves
and empty rows before each list did the same, so the loss came only after an empty or null list. The 70 earlier
groups keep their figures exactly, and the workload takes 6,596 cycles (6,598 before, 100.4% of the model) at
8.000 slots a cycle. All 12 bench runs pass.

A scratch run of more shapes on both RTLs, in the serial and interleaved orders, gave the same picture: null lists
over 1, 3, 4 and 8 leaves before the 29 leaves ran at 52 or 56 cycles against 48 before and at 48 after, and D = 2
rows with null and empty lists at depth 0 and 1 at 51 against 55 to 57 before.

A scratch probe then sent 1,753 random groups of eight back-to-back batches (D = 1 to 4, random nullability, list
shapes and lengths, in six orders) through the rate test on both RTLs. No level pair or value differed from the
model on either. 559 groups ran faster on ``759772e`` and 4 slower, by 0.14 to 0.86 cycles a batch, all of them
batches of 1 to 4 model cycles that stay within their bound. 52 groups were above 105% of the larger of the model's
count and the beat count on ``759772e``, against 76 on ``6b4a1ee``, and none of them slower than there. Of the 39 in
the seeds whose beat orders were recorded, 25 send value beats more than two cycles apart, 2 skip more child lists
than four times their model cycles, and one sends value beats ahead of the offsets that describe them (value first).
The other 11 are batches of 3 to 6 beats with no value beat at all, which run up to a cycle or two a batch above
their beat count (6.0 cycles for 3 beats at D = 2, 7.0 for 6 at D = 4), on both RTLs. Their cause was not traced,
and no test holds them.

Not run: the probe's groups with ingest gaps or random ``tready``, and the layout's netlist, which signoff_17's
gate-level simulation runs with the bench.
