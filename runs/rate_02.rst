rate_02: last validity word after a close, and the rate in every DMA order
=========================================================================

Two faults were left by the batch-close change of rate_01. Both were found with back-to-back batches, and both
are now held by the bench: the first by the directed run, the second by the rate test in run 4.

Last validity word
------------------

A bitmap window reads word 0 of the next segment a cycle before the batch's last chunk when the batch's last range
ends in the next word. If the range before it then left the current word, the chunk cut shifted the next word into
the current one. The tags took the shift, but the current word's data did not, because its shift waited for every
read in flight. The last chunk was then cut from the first word of the bitmap. The directed run now sends batches of
29 to 31 lists of 8, a null list over 8 leaves and a last list of 5 leaves (two null) that starts on bit 256, twice
back to back at D = 1 and D = 2, a control whose last list ends on bit 256, and 48 random back-to-back batches with a
null list before a last list in the next word. On the RTL of ``240cdf1`` the first such batch fails::

    batch 108 (D1/n/n 31x8, null, 5 at 256): level pair 250 is 31, the model gives 21
    batch 108 (D1/n/n 31x8, null, 5 at 256): level pair 252 is 31, the model gives 21
    batch 108 (D1/n/n 31x8, null, 5 at 256): value 249 is be55530c, the model gives f747d403

Run alone, 12 of the 45 random pairs failed as well. In ``4ce4aa3`` the current word shifts with its tag while only
that read is in flight, and the read's data is dropped unless the close comes as it arrives. Every case passes. The
offset windows keep their words in a queue that takes reads and pops in one step, so they have no such split.

Rate in other DMA orders
------------------------

The rate test's groups were sent in the interleaved order alone, in which each batch starts with an offset beat. The
test now sends every group that can keep its value beats two apart again from an idle block, with twice the batches,
in three more orders: "value first" (a value beat right after the header, then every second beat), "scattered" (the
other beats at random in the gaps between value beats), and, for groups with at least five offset beats at one
depth, "packed" (the other beats in segment order, one in each gap, so offset beats come two beats apart). The
generator refuses a group whose value beats come more than two cycles apart across batch boundaries.

Two causes were found, one after the other.

- The offer choice ranked a beat whose window was certain to be ready above the value window, which it only guessed
  would be ready two cycles after its last beat. A beat decoded just as a value beat left took the slot in which the
  next value beat was due, and the value window's write port idled a cycle for each of the batch's other beats. In
  ``e7909bd`` a value beat goes first of all.
- An offset window writes a beat in at least 4 cycles. Offset beats two beats apart then came faster than the window
  took them, filled the port's four entries and held back the value beats behind them. In ``941f691`` the port has
  six entries, which adds about 1,200 flops (23,669 to 24,863 on route_24).

Cycles a batch, from the ``RATE`` lines of ``+test=rate`` with the test of ``faecb98``, on the RTL of ``240cdf1``
(before), ``e7909bd`` (value first offer, four entries) and ``941f691`` (six entries). Every group not listed runs
at the same figure in all three, at the model's count except as noted below the table.

.. list-table::
   :header-rows: 1

   * - group
     - model
     - before
     - value first offer
     - six entries
   * - D1/n/n 16x8 value first
     - 16
     - 19.48 (fail)
     - 16.00
     - 16.00
   * - D1/n/n 32x8 value first
     - 32
     - 35.74 (fail)
     - 32.00
     - 32.00
   * - D1/n/n 64x8 value first
     - 64
     - 67.78 (fail)
     - 64.00
     - 64.00
   * - D1/n/n 128x8 value first
     - 128
     - 141.83 (fail)
     - 138.00 (fail)
     - 128.00
   * - D1/-/- 16x8 value first
     - 16
     - 16.87 (fail)
     - 16.00
     - 16.00
   * - D1/n/n 15x8+null value first (and +empty, +null(8))
     - 16
     - 19.48 (fail)
     - 16.00
     - 16.00
   * - D2/nn/n 8x8,7x8+null value first
     - 18
     - 20.48 (fail)
     - 18.00
     - 18.00
   * - D1/n/n 6+32x8 value first
     - 33
     - 37.74 (fail)
     - 33.83
     - 33.65
   * - D1/n/n 16x8 scattered
     - 16
     - 17.70 (fail)
     - 16.30
     - 16.13
   * - D1/n/n 6+32x8 scattered
     - 33
     - 35.35 (fail)
     - 34.35
     - 34.35
   * - D1/n/n 64x8 packed
     - 64
     - 67.87 (fail)
     - 67.91 (fail)
     - 64.00
   * - D1/n/n 128x8 packed
     - 128
     - 145.00 (fail)
     - 146.00 (fail)
     - 132.96
   * - D1/n/n 128 rows of 8 (interleaved)
     - 128
     - 131.36
     - 131.36
     - 128.00
   * - D1/-/- 64 rows of 8 (interleaved)
     - 64
     - 65.91
     - 65.91
     - 64.00

On ``240cdf1`` 22 of the 41 new groups are above 105% (the run reports the first eight). With six entries every group
is within 105%. Those not at the model's count are the scattered groups of D = 1 (129.74 for 128, 64.70 and 65.39
for 64, 16.09 and 16.13 for 16, 32.26 for 32, 33.96 and 34.35 for 33), the value first groups of 6+32x8 (33.70 and
33.65) and packed 128x8 (132.96, 103.9%). Five entries were tried in a scratch copy: value first 128x8 ran at 130.87
and a scratch order like packed at 135.91, above the bound, so the port has six.

Random probe
------------

A scratch probe (not committed) sent about 149,000 random back-to-back batches through the testbench's scoreboard on
the RTL of ``bdfe6b2``: D = 1 to 4, every nullable combination, null and empty lists before a batch's last list,
last lists that start in or straddle the next validity, value or offset word, schema changes, random ``tready`` and
ingest gaps, in all seven orders. Every run passed. On ``240cdf1`` the same sets failed at a late last list. It then
sent 3,360 random groups of eight batches in the value first, scattered and packed orders and held them to the rate
bound. 59 were above 105% of the larger of the model's count and the beat count, none of them because of this
round's changes (61 were above it with the bitmap fix alone, and no group ran more than 1% slower than there):

- 18 groups hold most of their values under null lists, so their value beats need more cycles than the model and
  the beat count give, two cycles a beat in the value window. All 18 run within 105% of twice their value beats,
  and the interface's bound now counts them.
- 10 groups skip more child lists at one depth than four times their model cycles, the deviation that the
  interface already states.
- 31 groups exceed the bound for other reasons, most by one to three cycles over a small model. A cut-down case at
  D = 1 with nothing nullable (7 leaves, an empty list and 29 leaves, eight times in a batch, 16 batches) runs at
  56.00 cycles a batch against 48 in the value first, interleaved and serial orders alike, and at 40 without the
  empty list. One D = 3 batch (model 171, 87 beats, 60 of them value beats) ran at 208.00 in the scattered order and
  at 171.00 in the others. Neither cause was traced. Both are listed in the design review's Deviations and stated in
  the interface, and no test holds them.

The workload is unchanged at 6,598 cycles (100.4% of the model) and 8.000 slots a cycle, and the start-up after idle
is as the interface gives it. Not run: orders with gaps in the ingest stream, and groups whose batches have more
other beats than value beats, which no order keeps two apart.
