levelgen plan
=============

levelgen is the repetition and definition level generator of one Parquet column-writer lane. The storage offload chip
has eight such lanes, and each sits beside its page encoder, which takes both of our outputs. The chip's DMA sends a
lane row batches of nested list data on a 512-bit AXI4-Stream. We walk every row depth first and send one level pair
for every leaf slot, null list and empty list on a 64-bit stream, and the present leaf values, compacted, on a 512-bit
stream. The block is flat, built in ASAP7 with about 50,000 standard cells and 17 SRAM macros, with memory BIST and
full scan. It was designed for 1.0625 GHz (941 ps) at SS, and release 1.3 is its 1.2 GHz speed grade (833 ps), which
this plan now describes (section Speed grade at 1.2 GHz).

The ports, registers, stream format, level rules, resets and errors are given in levelgen interface, and this plan
does not repeat them. It explains how the block meets them, and derives the sizes and margins of the floorplan,
clocking, power grid and timing. These figures come from the kit's LEF and Liberty and from planning estimates, and
are marked as estimates until the first synthesis and layout replace them.

Data flow
---------

A beat enters the ingest stager, which decodes its segment kind and offers it to the window that stores that segment.
Each list depth has an offset window, each list depth and the leaf have a bitmap window for validity, and the leaf
values go to the value window. The depth walker steps through the lists of a batch using the readers of these windows.
The slot evaluator turns each walker step into level pairs and value selects, the level packer packs the pairs into
8-pair beats, and the value compactor reads the values, drops the null ones and packs the rest into 16-value beats.

::

                          +--> offset windows 0 to 3 --+
   s_ingest --> stager ---+--> bitmap windows 0 to 4 --+--> depth walker --> slot evaluator --> level packer --> m_level
                          +--> value window                                     |
                                   |                                            | value selects
                                   +--> value reads, one a leaf step --> value compactor --> m_value

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Unit
     - Module
     - Memories
     - Why these memories
   * - ingest stager
     - ``ingest_stager``
     -
     - Takes a beat a cycle into a buffer at the pins and passes it to its window through one broadcast register. A
       window that is busy writing holds up only its own beats.
   * - offset windows
     - ``offset_window`` x4
     - 2 x ``fakeram_256x64`` each
     - A 64-bit word holds two offsets, and 512 words hold the 1,024 offsets of a depth. Even words sit in one macro
       and odd words in the other. The reader streams one word a read from alternate macros. Each macro is then read
       at most every other cycle and the stager writes in the free cycles. A re-seek reads both macros at once and
       gets any offset pair in one cycle.
   * - bitmap windows
     - ``bitmap_window`` x5
     - 1 x ``fakeram7_64x256`` each
     - 16,384 validity bits a level. The reader holds the current and the next 256-bit word in registers at the macro.
       Eight slots that straddle a word boundary are served in one cycle, and at full rate the macro is read about
       once every 32 cycles.
   * - value window
     - ``value_window``
     - 4 x ``fakeregfile_128x64``
     - One row of eight values spans the four macros, and 128 rows hold 1,024 values. The two-port macros let the
       stager write a row and the compactor read a row in the same cycle, which the full rate needs.
   * - depth walker
     - ``depth_walker``
     -
     - A stack of position and end for each depth, one step a cycle.
   * - slot evaluator
     - ``slot_evaluator``
     -
     - Up to ``SLOTS`` leaf slots a cycle into level pairs and value selects.
   * - level packer, value compactor
     - ``level_packer``, ``value_compactor``
     -
     - Pack pairs into 8-pair beats and values into 16-value beats, each with its two-entry output queue.
   * - registers
     - ``axil_regs``
     -
     - AXI4-Lite slave on ``clk_cfg``.
   * - memory BIST
     - ``mbist_controller``
     -
     - March C- on all 17 macros at once. The collars sit in the SRAM wrappers (``sram_256x64``, ``sram_64x256``,
       ``sram_128x64_2p``).
   * - clock and reset
     - ``cfg_clock_divider``, ``clock_gate``, ``reset_pipeline``
     -
     - The divided register clock through a kit clock-gate cell, and the reset fan-out.

``SLOTS`` in ``levelgen_pkg`` sets the slots evaluated a cycle. It is planned at 8 and may be set from 6 to 10 after
the first synthesis. Because the level port carries 8 pairs a beat and the value window gives 8 values a cycle, the
rate inside innermost lists is min(``SLOTS``, 8) leaf slots a cycle. A value above 8 adds cells and no rate.

The walk
--------

The walker visits each row depth first, in index order, and skips the children of a null list even when its child
range is not empty. The level values follow the tables of levelgen interface, section Levels. Take that section's
example (D = 2, both lists and the leaf nullable). The walker descends into row 0, steps over the inner list
``[1, null]`` in one cycle and sends (0,5) and (2,4), then pops back to depth 0. Row 1 is null and gives (0,0).
Row 2 is empty and gives (0,1). Rows 3 and 4 each descend once and then give one pair for the empty or null inner
list.

Cost model
~~~~~~~~~~

The requirement states the rate as eight leaf slots per cycle inside innermost lists, and one walker cycle for each
empty, null or single-element list at any depth. The testbench counts it exactly as levelgen interface, section Rate
gives it: one cycle for each null list, each empty list and each descent into a non-empty list that is not innermost,
and ceil(n / 8) cycles for an innermost list of n leaf slots, whose descent is folded into its first step. Pops are
free. For the example above:

===== ====================================== ========= =====================
cycle item                                   action    pairs
===== ====================================== ========= =====================
1     row 0, one inner list                  descend
2     ``[1, null]``, innermost, 2 slots      leaf step (0,5) (2,4), pop
3     row 1, null                            advance   (0,0)
4     row 2, empty                           advance   (0,1)
5     row 3, one inner list                  descend
6     inner list, empty                      advance   (0,3), pop
7     row 4, one inner list                  descend
8     inner list, null                       advance   (0,2), batch ends
===== ====================================== ========= =====================

Eight cycles for six pairs, which is one cycle for each of the eight lists. A D = 1 row of 20 leaves takes
ceil(20 / 8) = 3 cycles (8, 8 and 4 slots), and a batch of 128 lists of 8 leaves takes 128 cycles. The workload run
compares the measured cycles of every batch with this count (``model_cycles_pct``, at most 105).

Look-ahead readers
~~~~~~~~~~~~~~~~~~

The walker never waits for an SRAM read. Each depth's offset reader runs several lists ahead of the walker. It reads
the offset pair and the validity bit of each list at its depth, and for every non-null, non-empty list it hands the
child range to the next depth's reader through a short queue. The next depth's reader streams the offsets of exactly
those ranges, re-seeking where a null list's range is skipped. The innermost depth's queue feeds the leaf validity
reader and the value reader the same way. Each reader presents the next list at its depth in a prefetch register,
together with its flags (null, empty, innermost, last child).

A null list over a non-empty range therefore still costs one cycle. At D = 4 a skip needs chained reads (the depth-1
offsets give the depth-2 position, which gives the depth-3 position), but these run while the walker is still on
earlier lists. A reader reads at least one list a cycle, even across re-seeks, and the walker takes at most one list a
cycle. The start-up of a batch (levelgen interface, section Rate) overlaps the previous batch when batches come back
to back. Any cost that the RTL leaves beyond the model is measured by the directed D = 4 cases and listed as a
deviation in levelgen design review.

Note that the readers and windows hand on at most one list or chunk a cycle, which is also the walker's rate. A unit
that spends a cycle on something else therefore builds no lead, and at D = 1 with lists of 8 leaves the walker loses
that cycle. The close of a batch is the one such item, so we never give it a cycle of its own when there is a range
for it to ride on:

- The front sends depth 0 its row range and the close as one command.
- An offset window sets the close flag on the last pair of a closing range.
- A list reader hands on that pair's entry, its child range and the close in the same cycle, and the leaf feed passes
  the range and the close on together.
- A close goes alone only where it has nothing to ride on. That is the case below a batch whose last list is null or
  empty, since that list has no child range, and for a batch with no range at a depth. The close then reaches every
  deeper window and the leaf feed alone.
- A bitmap window closes on the last chunk of the closing range, or takes a close that comes alone from its queue. As
  soon as it sees that the batch's last range ends in its current word, it reads word 0 of the next batch's segment
  into its next-word register, and the next batch finds its first word in place. It looks for the last range, or for
  a close that comes alone, in the arriving register as well as at the head of the queue. For a close that comes
  alone it compares the last word of the latest range that it queued for the batch. The close may leave the queue
  while that read is still in flight, and the word then goes straight to the current-word register.
- When the batch's last range ends in the next word (a list of leaves 254 to 261, for example), both word registers
  are in use up to the last chunk. The window then reads word 0 a cycle before that chunk, when the range waits in the
  arriving register behind the last chunk of the range before it, or is at the head of the queue with its last chunk
  waiting. The word is loaded into the current-word register if the close comes in the cycle that it arrives, and is
  dropped otherwise. While that read is in flight, the current word still takes the next word's data when the chunk
  cut moves on, together with its tag. This read is tried once a batch, so a missed guess costs the stager at most
  one write cycle, and the next batch then reads word 0 itself.
- An offset window reads one word further ahead after a close, for the next batch's first words, while the closed
  batch's last list still holds its two words. It does not read that far ahead all the time because every extra read
  takes a write cycle from the stager.

A D = 1 batch of 16 lists of 8 leaves, with the list and the leaf nullable, then takes 16 cycles back to back, as
the model gives. So do batches that end in a null or empty list, and batches whose last list crosses from one word of
the validity bitmap to the next.

Stack step
~~~~~~~~~~

The stack holds a position and an end for each depth. In a step the walker compares position with end at the active
depth (32 bits), chooses advance, descend or pop, and updates the stack. A pop over several depths is a 4-bit priority
choice on the last-child flags and costs no cycle. This is the one loop that must close in a cycle. It closes because
every input comes from a register (the prefetch registers, flags and stack) and no SRAM or queue lies on the loop. The
compare and the choice run side by side and the update is a three-way multiplexer, about 15 gate levels. At SS an RVT
gate with a fan-out of four takes 25 to 30 ps, and the step needs about 450 ps of the 780 ps that a
register-to-register path has (see Timing budgets). Both figures are estimates until the first synthesis.

Value path
----------

The value compactor reads the rows of each leaf group from the value window as the group leaves its queue. Each of the
four macros holds two lanes of every row and has its own read port, so a group of up to eight slots needs at most two
rows of any macro. A macro that needs two rows reads the lower one in the tick before, for the previous group, in a
tick in which the group waits at the head of the queue, or in an extra tick of its own, and the select takes that row
from the previous read register. The select picks up to ``SLOTS`` present values from the 16 lanes of the current and
the previous read in one step, which does both the lane alignment and the null compaction. The packer sends its beat
when it is full, at the end of a batch, or when its oldest value would otherwise reach the port more than 6 cycles
after its first read. An assertion in the value path checks the age of every value.

A macro's read data are valid only in the cycle after a read, as in the kit's models, and are unknown after any cycle
without one. The read register takes a macro's word only in the cycle after a read of it. The compactor's pipeline
moves in every cycle (a tick) except while the output queue holds two beats. In those stall cycles it reads the rows of
the last tick again, so that the read register finds the same word at the macro outputs in the first tick after the
stall. A value's age counts from its first read, so the repeated reads of a stall do not reset it.

A group that reaches an empty queue, as after a walker step without a group (an empty or null list, a descent), waits
at least one tick at the head, since the queue learns a cycle after the group arrives that its rows are written. In that tick
the compactor reads the group's lower rows of the macros that it needs twice, once they are written, so the group
leaves in the next tick without an extra one. The compactor reads nothing in a tick without a group.

The walker gives each batch its value rows when it takes the header, two for every 16 leaves, and the compactor takes a
group's rows as written when they lie between its release pointer and the value window's write pointer. The walker
skips a null list in one cycle whatever its child range, so while the value port is held it can run far ahead of the
values. Its next batch row is at most 270 rows ahead of the release pointer. The write pointer is at most the ring's
128 rows ahead of it, and a batch takes at most 128 rows. A header is taken only after every value beat of the
batches before it, and it holds one of the stager's six entries when it is taken, so at most seven of those beats
(14 rows) still wait in the other five entries and the window's two staging registers. Row numbers, the group
queue's rows, the release target and both pointers therefore carry 9 bits (512 rows), and only the lower 7 address
the macros. An assertion in the compactor checks the span in 32 bits, as the walker's count of rows given out less
the compactor's count of rows released, against 272 rows, which also counts the header's entry as a value beat.

Take three batches at D = 1 behind a held value port. Y holds 1,008 values in rows 0 to 125, Z is one null list over
1,024 leaves in rows 128 to 255, and A ends in a list of 9 values in rows 382 and 383. The walker reaches A's last
list a few cycles after A's header, while the release pointer is still in Y's rows. With 8-bit row numbers, rows 382
and 383 would read as rows 126 and 127, which lie behind the write pointer, so A's group would read the hidden values
of Y or Z in those macro rows. The testbench's lap cases reach the full span of 270 rows.

Take a list of 24 present leaves that starts at lane 3 of row r. Its three groups need rows r and r + 1, then r + 1
and r + 2, then r + 2 and r + 3. Macro 1 holds lanes 2 and 3 and needs two rows for every group. The first group
enters an empty queue, and in the tick in which it waits there macro 1 reads row r alone. Each later group finds its
lower row of macro 1 in the read for the group before.

===== ============ ============= ============= ============ =============== ===============
cycle window read  macro outputs read register select       packer          output queue
===== ============ ============= ============= ============ =============== ===============
0     r (macro 1)
1     r + 1, r     r (macro 1)
2     r + 2, r + 1 r + 1, r      r (macro 1)
3     r + 3, r + 2 r + 2, r + 1  leaves 0-7
4                  r + 3, r + 2  leaves 8-15   leaves 0-7
5                                leaves 16-23  leaves 8-15  0-7, sends 0-15
6                                              leaves 16-23 sends 16-23     0-15
7                                                                           16-23
===== ============ ============= ============= ============ =============== ===============

Leaf 0 is read in cycle 0 and reaches the port in cycle 6. The compactor counts a value's age from the cycle after its
first read, when the word is at the macro outputs, and leaves out the cycles in which the port holds a beat with
``tready`` low, so leaf 0 arrives at age 5. Had the list not ended the batch, leaves 16 to 23 would wait in the packer
for the next list's values and leave at age 4 at the latest, which brings them to the port at age 5.

Now let the port hold its first beat for four cycles in a longer list from the same lane. The group of leaves 48 to
55 is read in the tick just before the packer fills the output queue's second entry.

===== ========================= ================== ============= ========================
cycle port                      window read        macro outputs read register
===== ========================= ================== ============= ========================
7     0-15 waits, 16-31 queued  r + 7, r + 6       r + 6, r + 5  leaves 32-39
8     waits                     r + 7, r + 6 again r + 7, r + 6  leaves 40-47
9     waits                     r + 7, r + 6 again r + 7, r + 6  leaves 40-47
10    0-15 taken                r + 7, r + 6 again r + 7, r + 6  leaves 40-47
11    16-31 offered             r + 7 (macro 1)    r + 7, r + 6  leaves 40-47, then 48-55
===== ========================= ================== ============= ========================

The last stall cycle is always one that the port counts, so after a stall the next group reads its lower row again
(cycle 11) instead of reusing the read from before the stall.

The compactor gives rows back to the window behind the last group it has read. The last group of a batch moves the
release point to the next batch's first row, which frees that group's own rows as well. When the ring is full the
window writes a freed row in the next cycle, so a stall that follows this group holds the release until the next
tick, and the repeated reads see the row unchanged.

A reset is synchronous and reaches the compactor through the reset pipeline, so value-window reads of a stall and the
window's writes can go on in the first two cycles after a reset is asserted. The words read then are discarded, a
read changes no contents, and BIST cannot run during a reset.

Windows and batches
-------------------

Every window is a ring. The stager writes at the ring's head and a window's reader frees entries behind it as it moves
on. A batch must fit every window on its own.

============== ============= =====================================================
window         capacity      batch limit
============== ============= =====================================================
offsets        1,024 a depth 1,023 lists at any depth (n + 1 offsets)
validity       16,384 bits   1,023 lists or 1,024 leaves (16 such batches fit)
values         1,024         1,024 leaves
============== ============= =====================================================

All beats of one batch arrive before any beat of the next. The walker starts a batch as soon as its header is in, and
each reader stalls on an entry that has not been written yet. The next batch's beats are written into the space that
the current batch's readers free, and consecutive batches overlap in every window. The walker never needs an entry of
the next batch to finish the current one, and the two cannot deadlock. The stager queues the header, with the schema
sampled at its acceptance, until the walker takes it.

A row larger than a batch is split by the DMA with the header's ``first_repetition`` (levelgen interface, section
Ingest stream). For example, a D = 1 row of 2,500 leaves comes as three batches of one list each, holding 1,024, 1,024
and 452 leaves. The first has ``first_repetition`` 0. The other two have 1, because their first leaf continues the
innermost list. Each batch is walked and costed as an ordinary batch.

Ingest rate
-----------

At full rate the walker takes 8 leaves a cycle. The value window's write port takes one row of 8 values a cycle, which
is the same rate. The write port must therefore be busy in every cycle of a long batch. Any cycle in which it has no
value beat to write is a cycle lost. The other windows need far less. An offset beat holds 16 offsets and a validity
beat 512 bits.

Take D = 1 batches of 128 lists of 8 leaves, with the list and the leaf nullable. A batch is 77 beats: a header, 9
offset beats, 1 list validity beat, 2 leaf validity beats and 64 value beats. The model gives 128 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - serial segments
     - interleaved segments
   * - beat order
     - header, offsets, validity, then all 64 value beats
     - one offset or validity beat among every five value beats
   * - what the value write port sees
     - The 9 offset beats take about 36 cycles to write (8 words a beat, 4 to each macro), and the value beats wait
       behind them at the port. Two beats of value staging cover 4 of those cycles.
     - Each value beat takes two write cycles, which leaves the port a free slot every other cycle for the other
       beats. These are written in parallel in their own windows.
   * - value write port idle
     - about 30 cycles a batch
     - none, with at least two beats of value staging
   * - rate
     - 1,024 leaves in about 160 cycles, about 6.4 a cycle
     - 1,024 leaves in 128 cycles, 8 a cycle

This is why the interface lets segments interleave at beat granularity and why each beat is steered to the staging of
its window. A window that is busy writing then holds up no beat for the others. The staging of the value window holds
at least two beats, which covers the cycle in which the port takes another segment's beat. The rate figures are
measured with value beats no more than two cycles apart.

The stager offers a value beat ahead of every other beat, even when it only guesses that the value window will have
freed a staging register by then. The value window gets no offer in the cycle after one, so the other windows still
get every second cycle. The DMA may also send the other beats densely. Take the same batches with each other beat in
segment order between two value beats: the nine offset beats then come two beats apart, while the offset window
writes one in at least 4 cycles (8 words over its two macros, more while its reader takes macro cycles). By the last
offset beat about four are waiting. The port's buffer therefore has six entries, so that the waiting offset beats
never fill it and the value beats keep flowing. Back to back, these batches take about 146 cycles each with four
entries, 136 with five and 133 with six (``runs/rate_02.rst``).

Errors, schema changes, soft reset and BIST
-------------------------------------------

The stager checks every beat and header as it arrives (kind, header, length, capacity and schema errors), and the
offset readers check each walked range (offset errors). The bits are listed in levelgen interface, section Errors. An
error runs as follows:

#. The unit that finds it sets its ``ERROR`` bit, and ``irq`` rises if the bit is enabled.
#. The block halts. ``s_ingest_tready`` falls, the walker stops and the slot evaluator offers no more pairs or
   groups. The level output finishes only a beat that it is offering. The value compactor has no halt input, so it
   drains what it already holds: each group in its queue and its issued, read and select registers leaves once its
   rows have been written, the packer sends its held values, and the output queue empties. That is at most nine
   beats after the edge of the halt (levelgen interface, section Errors).
#. Software reads ``ERROR``, clears it and writes ``CTRL.soft_reset``, which ends the halt.

The schema is sampled when a header is accepted and travels with that batch in the header queue. Each unit uses the
depth and nullability of the batch it is working on. A write to ``SCHEMA`` while batches are in flight therefore takes
effect from the next header.

The soft reset clears the datapath but keeps the stream rules and the pairing of batches across the two outputs
(levelgen interface, section Resets). In the block it runs as follows:

#. ``axil_regs`` passes the request to ``reset_pipeline``, which holds the datapath in reset at once.
#. The three port guards stay out of reset. Each output guard keeps a beat that it is offering until it is accepted,
   then sends a zero-``tkeep`` ``tlast`` beat for each batch that has begun and that it has not ended.
#. The ingest guard accepts and discards beats up to and including the open batch's ``tlast``.
#. When all three guards are done and at least 4 cycles have passed, the datapath leaves reset and ``CTRL.soft_reset``
   reads 0.

The divider, the reset pipeline and the registers take ``rst_n`` only. A soft reset therefore cannot stop ``clk_cfg``
or reach the bit that started it.

A BIST run starts from a write of ``BIST_CTRL.start`` while the block is idle. The controller takes every collar's
input multiplexer and holds ``s_ingest_tready`` low. It broadcasts the address, operation and background
(``bist_command_t``, 13 bits) through one pipeline register at each tile. Each collar makes its write data and
expected data and keeps a fail flag of its own, and no wide BIST bus crosses the block. March C- takes 10 operations
an address and the deepest macro has 256 words. Two backgrounds take 2 x 10 x 256 = 5,120 cycles plus a few of
pipeline, against the 20,000 allowed. A collar whose macro has fewer words skips the higher addresses. At the end the
controller writes the pass and fail bits, sets ``ERROR.bist_done`` and asks ``reset_pipeline`` for a datapath reset,
because the macros' contents have been overwritten.

Speed grade at 1.2 GHz
----------------------

The chip's faster bin runs its column-writer lanes at 1.2 GHz, so release 1.3 is this block at 833 ps at SS
(0.63 V, 100 C), with hold at FF and the same uncertainties and derates. Its function is release 1.2's, with the
counter clear and ``ID`` 0x4C47_0101. The walker's step closes in one cycle and a value-window read reaches the value
port in at most 6 cycles, as before. The grade's later changes to the readers, the windows and the stager (sections
Look-ahead readers and Ingest rate) run back-to-back batches at the model's cost, so the workload runs at 8.000 slots
a cycle and 100.4% of the model (release 1.2: 7.835 and 100.8%), and the ingest port holds six beats (release 1.2:
four). The die, the pins and their order, the supply pins and the row plan are release 1.1's, so the chip swaps
views without replanning.

The port budgets are absolute, so the 108 ps that the shorter period takes come out of the block's side of every
port path and out of every register-to-register path (section Timing budgets). Release 1.2's RTL placed at 833 ps
missed by 100 ps (``runs/place_06.rst``), and its failing paths fell into four classes, each fixed at its cause:

- (a) Ingest sideband. ``s_ingest_tuser`` fanned out from the pins through the kind decode to a register in every
  slice of the pin buffer, 12 levels. Each tuser pin now feeds one register (``port_kind``) beside the pins, loaded
  every cycle, and the entry that was loaded at the last edge reads its kind from that register in the next cycle.
  A beat can still be offered to its window in the cycle after it arrives: each slice keeps, for every window, a
  registered flag that says whether an arriving beat of that window would win, and the arriving beat's kind picks
  one of them. ``s_ingest_tvalid`` makes the last choice: the load select and ``tready`` are prepared for both of
  its values and tvalid picks one. The header sizing builds each part's borrow from per-bit terms rather than a
  subtractor and a decrementer. ``s_ingest_tlast`` still feeds two registers, the batch flag and ``tready``,
  because ``tready`` must fall in the cycle after a drain's last beat.
- (b) Outputs. ``tready`` of each stream loaded every output register and its clock gate, about 600 loads on
  ``m_value_tready``, and the gates see their early clock. Each output is now a two-entry queue (G1 in levelgen
  design review): the entries drive the pins through a 2:1 multiplexer whose select is a register, kept once for
  each group of value pins; ``tready`` loads only the select, count and valid registers; the entries load from the
  packer under registered write state; and the stall to the packer comes from the count, so one beat a cycle still
  flows. The select register, its tree, the multiplexer and the wire to the pin fit in 445 ps.
- (c) Walker side. The review of the grade (G3) asked that the end test be prepared a cycle ahead in every state,
  as a registered flag per depth. The readers already do that: each compares a list's offsets when it reads them and
  hands the walker registered last-child and last-chunk flags, so no 32-bit compare lies in the step loop (section
  Deviations of levelgen design review). The 76 and 67 ps lay elsewhere. Each depth's child count (an 11-bit
  subtract) was formed between the header's front registers and the walker's setup queue, and is now registered as
  the header is taken, so the next value row is a single 7-bit add. Each reader now holds its list's leaf length and
  hands it to the leaf reader without the close's multiplexer, the leaf reader's range-ready flag is a register of
  its own, and each reader's leaf ready uses its own range flag, where one reader's ``held_close`` had crossed the die
  to the leaf feed and back. The entry queues keep the item test (null or empty) as one bit, and each reader's pop is
  worked out from its own head before the depth select. SLVT cells are not the fix for this class.
- (d) Macro inputs. Setup into bitmap 0 and offset 3 pays for the SRAM clock's lead. The budgets use the lead that
  release 1.1 measured, 21 ps at SS, and the clock report gives each macro's.

With the four classes gone, the placed WNS still moved between -22.8 and -231.6 ps between netlists that differed in
a unit far away (``runs/place_07.rst``): the flow's placement stage repaired slew and load only, and the weak cells
that it left on long wires set the figure. Placement now ends with the flow's setup repair on the legal placement,
with estimated wires, and the tree is built on its result. On route_20's netlist the block then places at +32.8 ps
WNS and 0 TNS at SS (before: -231.6 ps, TNS -2,778 ps), so the grade's RTL freeze is declared at this RTL (as merged
in commit ``3eff0e4`` and unchanged since): a later RTL change needs a reason from a report, a review finding or a
failing test. After detailed routing, a last repair on extracted wires closes the few paths that the router
lengthens and the hold that it costs (``runs/route_21.rst``).

The layout's merged constraints timed ``scan_en`` and ``test_mode`` on the functional clock, and built a 2,381-cell
SLVT tree that no sign-off mode needs (``runs/slvt_trace.rst``). The chip changes both only while the shift clock
runs, so the layout now times their paths over twelve core periods, the shift period, counted in the launching
clock, and repairs chain hold at FF as before. The sign-off modes hold them at 0 in func and bist and time them at
10 ns in shift, unchanged.

Clocks, modes and scan
----------------------

``clk`` is the core clock. ``clk_cfg`` is ``clk`` through a kit clock-gate cell (ICGx1) whose enable is ``cfg_phase``
through one register, and it clocks ``axil_regs``. The chip's clock controller drives ``cfg_phase`` high in every
second core cycle, in step with its own register clock at half the core's rate: 600 MHz in the 1.2 GHz grade, and
531.25 MHz in releases 1.2 and earlier. Our register port's edges are therefore the chip's register clock edges,
whatever the reset history. If the phase were made inside the block, a reset released one cycle later on the chip's
side would put ``clk_cfg`` on the other core edges, and an AXI4-Lite input launched by the chip with its 940 ps budget
would be captured 833 ps later, before it arrives. The register bus must run at exactly half the core clock: at
531.25 MHz beside a 1.2 GHz core, ``cfg_phase`` would slip 216 ps against the bus clock every cycle. The constraints create ``clk_cfg`` as a
generated clock at the gate's output with edges 1, 2 and 5. Paths between ``clk`` and ``clk_cfg`` are synchronous and
fully timed, with no exception.

All resets are synchronous, since the ASAP7 scan flops have no asynchronous reset. The divider has no reset and runs
during every reset, and the register domain sees its edges while ``rst_n`` is low.

======= ========================== ============================================== ===============================
mode    clocks (ns)                case analysis                                  what it times
======= ========================== ============================================== ===============================
func    ``clk`` 0.833,             ``test_mode`` 0, ``scan_en`` 0,                the function
        ``clk_cfg`` 1.666          BIST select register 0
bist    as func                    ``test_mode`` 0, ``scan_en`` 0                 controller, collars and macros,
                                                                                  both inputs of each collar multiplexer
shift   ``clk`` 10.0               ``test_mode`` 1, ``scan_en`` 1                 the scan chains, hold at FF
======= ========================== ============================================== ===============================

The BIST select registers are held at 0 in func, where they never change, and are free in bist. A select changes at
the first operation of a run and at its end, and the macro takes its inputs at the next edge, so its path through
the collar multiplexer into the macro is a one-cycle path that bist times at the core clock.

In ``test_mode`` the divider's gate is forced on and every flop shifts on ``clk``. The SRAM enables are held off while
``scan_en`` is high. In capture cycles (``scan_en`` low) the macros see the function's enables.
There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). The RTL declares the ports and ties ``scan_out`` to 0.
The flow swaps every flop to an ASAP7 scan flop after the floorplan and stitches the chains by location after the
first global placement, with lengths within 5% of each other. At the planning estimate of about 11,500 flops that is
about 720 a chain. The first synthesis gives the real count.

Clock gating
------------

Release 1.0 held every register that keeps its value through a multiplexer in front of the flop, and only the
divider had a clock gate. In its workload run the registers drew 30.0 mW and the clock network 13.7 mW, more than the
logic's 8.7 mW, while most of the 22,859 flops load in a few cycles in a hundred (``runs/gating_01.rst``). Release
1.1 gates those registers' clocks. The function, every cycle at the ports, the port list and the rows stay as in 1.0.

Every group of at least 8 flops that loads under one enable gets a ``clock_gate`` of its own, the kit's latch-based
gate (ICGx1), or ``clock_gate_strong`` (ICGx4) for a group of more than 32 flops, and its multiplexer goes. The
gated flops are written with no enable in the RTL. These groups stay as they were: the walker's stack and step
registers, whose enable is the one-cycle step loop's critical path; the slot evaluator's pipeline, which loads in
92% of cycles; the divider, the reset pipeline, the BIST controller and the register port on ``clk_cfg`` (43 flops
in two groups behind the divider's gate); groups under 8 flops; and groups whose enable is too late for a gate
(below).

=========================================== ======= ============ ===========================================
unit                                         gates   flops        groups
=========================================== ======= ============ ===========================================
ingest stager                                18      3,713        pin buffer entries, broadcast beat quarters,
                                                                  header capture and sizing, descriptor slots
offset windows (each of 4)                   8       681          staging, queue entries, range end, list
bitmap windows (each of 5)                   7       868          staging, next word, arriving command, queues
value window                                 4       1,041        two staging words, write pointer, fill count
readers and walker queues                    29      1,348        held lists, last ends, cursors, queue entries
level packer                                 6       442          accumulator, beat queue entries, output beat
value compactor                              27      2,548        read words, select, issued lanes, held lanes,
                                                                  release registers, output queue entries
=========================================== ======= ============ ===========================================

Of the 17,968 enable multiplexers of 1.0, 3,052 remain, and 16,156 flops sit behind 151 functional gates.

A gate's clock arrives earlier than its flops', by the gate and its subtree, so its enable must settle before that
edge and about 60 ps of the gate's setup at SS. Each enable is therefore a register or a few gate levels behind
one. Groups whose load comes out of a long decision keep their multiplexer: the bitmap windows' current word (its
shift waits for the chunk-cut carry), the offset windows' fetch and keep words and the write beats behind the read
decision, the output slots and word slots that a late pop selects, and the compactor's group queue. The output
queues' entries load under the queue's registered count and write pointer, never under ``tready``, so their gates'
enables start from registers (section Speed grade at 1.2 GHz).

A register with a reset value sees its clock edge while its reset is asserted: its gate's enable is the load OR the
reset term, and that term is the reset-pipeline register (or the unit's registered clear behind it) that already
drives the register's synchronous reset, never ``rst_n`` itself. From the port, ``rst_n`` arrives half a period
late and would have to reach every gate across the die. Queue storage and data registers have no reset value and
no reset term.

The test enable of every gate is ``scan_en``, so in shift every gate is open, and in capture each follows its
functional enable, whose logic is then observable. The gates are not scan elements. The timer passes no clock edge
through a gate whose test enable is held at 1, so the shift constraints put a generated clock ``clk_gated`` of the
shift period on every functional gate's output, as they do for ``clk_cfg``. Every SRAM clock stays on an ungated
branch.

Counter clear
-------------

Release 1.2 added ``CTRL.clear_counters`` and the ``ID`` revision 0x01 (levelgen interface, sections Counters and
Releases), first as an engineering change on release 1.1's routed block. From release 1.3 on they are part of the
RTL. The counters, their port-side step registers, the carries between their segments and the read views all run on
``clk``, and only the bus side and the configuration registers run on ``clk_cfg``. The write reaches ``clk`` the way
the soft reset's write does. At the write's handshake (edge W) a capture register on ``clk_cfg``
(``counter_clear_write_q``) takes ``wdata[2]`` beside ``soft_reset_write_q``, since the bus holds the data for that
``clk_cfg`` cycle alone. The write's one-cycle ``command_pulse`` on ``clk`` then sets the clear register
(``counter_clear_q``) at W + 1. The counters' reset is ``clear_q | counter_clear_q``, so at W + 2 every counter flop
is zeroed by the path that ``rst_n`` takes, through the same reset tree.

Floorplan
---------

Core size
~~~~~~~~~

The outline was fixed at RTL freeze from the frozen netlist, and from then on the die and the core are constants of
the flow (``DIE_AREA`` and ``CORE_AREA``), so that a later fix cannot move the outline that chip integration plans
with. The specification asks for a 2.2:1 rectangle with its long edge south and 53% starting utilization, counted as
cells and macros over the core. The die must stay within 1.5% of 2.2:1 (2.167 to 2.233) and at most 56,400 um2.

============================= ============================ ============
item                          size (um)                    area (um2)
============================= ============================ ============
8 x ``fakeram_256x64``        16.72 x 42.00                8 x 702
5 x ``fakeram7_64x256``       33.25 x 46.80                5 x 1,556
4 x ``fakeregfile_128x64``    8.36 x 33.60                 4 x 281
macros                                                     14,522
cells, frozen netlist                                      14,212
core at 53%                                                54,215
core at 2.2:1                 345.4 x 157.0
============================= ============================ ============

Both sides of the die are whole multiples of 2.16 um, which is eight rows (0.27 um) and 45 M4 tracks (0.048 um), so
macros snapped to that grid keep their pins on track. The core sits one such step (2.16 um) inside the die on every
side. Of the grids near the ideal core, a die of 163 x 74 steps gives the aspect nearest 2.2 that stays within the
area limit:

======================= ==================== ========= ============
item                    size (um)            aspect    area (um2)
======================= ==================== ========= ============
die                     352.08 x 159.84      2.203     56,277
core                    347.76 x 155.52      2.236     54,084
======================= ==================== ========= ============

The frozen netlist fills 53.1% of that core. The 8,500 um2 of cells in the first plan was an estimate, and the
netlist came out at 14,212 um2, mainly because of 22,856 flops against about 11,500 planned.

Release 1.1 takes the multiplexers out of the netlist, and sizes its outline once by the same rule from the gated
netlist. ``scripts/outline.py`` reads the synthesized cell area and the macros' LEF sizes, and of the grids whose
starting utilization lies within the layout check's 0.5 points of 53% and whose die lies within 1.5% of 2.2:1, it
takes the aspect nearest 2.2. On 1.0's netlist it gives 1.0's die.

=========================== ==================== ========= ============ ===============
item                        size (um)            aspect    area (um2)   utilization
=========================== ==================== ========= ============ ===============
cells, gated netlist                                        12,018
core at 53%                                                 50,076
die, 157 x 71 steps         339.12 x 153.36      2.211     52,007
core                        334.80 x 149.04      2.246     49,899       53.2%
=========================== ==================== ========= ============ ===============

The die and core of 1.1 are constants of the flow and of the integration notes, as 1.0's were.

The rule counts the synthesized netlist, before the floorplan swaps every flop for its scan twin, which is 0.27 um
wider at every size and threshold (1.08 to 1.35 um at x1). Placement starts from the floorplan's database, with the
scan flops and the tap cells, and that is what the layout check counts. The grade's netlist starts there at 59.78% of
1.1's core (cells 6,068, scan flops 9,073, taps 167 and macros 14,522 um2, route_26). The limits keep 1.1's die, so
the grade misses the specification's 53%, and ``signoff/pending`` lists the item with that figure.

Bands and tiles
~~~~~~~~~~~~~~~

Every macro has its signal pins on one vertical edge (west in R0) on M4, and blocks M1 to M4. The macros therefore
stand in facing pairs, the west one in MY and the east one in R0, with their pin edges toward a common vertical
channel. Each window's reader, staging register and collars sit in that channel, and M5 to M7 route over the macros.
Halos are 1.5 um and lie inside the channel widths below. Over a macro M6 is the only horizontal signal layer, so
logic that spills out of its channel reaches back across the macro on M6, and that is where global routing first
runs short of tracks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Band
     - Contents
   * - north row, 46.8 um
     - The five bitmap tiles from the west: two facing pairs with 35.8 um channels (44 um in 1.0), then the leaf
       validity macro in MY with its pin edge facing east onto the register area, 244.1 um in all. The registers
       and BIST controller fill the last 90.7 um, under the north pins.
   * - between the rows, 22.8 um
     - Logic that links each bitmap window with the offset window of its depth, and the beat broadcast to the
       north row.
   * - middle row, 42.0 um
     - The four offset tiles from the west, each a facing pair with a 20.2 um channel (24 um in 1.0, 224.1 um in
       all), and at the east end the value tile, two facing pairs with 10 um channels (56.5 um), directly above the
       compactor. The value tile stands one row step (2.16 um) above the offset tiles' bottom edge.
   * - south band, 36.7 um (43.2 um in 1.0)
     - Port registers in pin order. The stager's pin buffer in the west under the ingest pins, the walker, slot
       evaluator and level packer at the centre above the level pins, and the value compactor and its output queue
       in the east. The registers that ``s_ingest_tuser`` reaches through its kind decode, and the slices' beat
       registers at the end of it, are held by an inclusive region in the band, 20 um either side of the tuser pins.

The bands stack to 36.7 + 42.0 + 22.8 + 46.8 = 148.3 um of the 149.04 um core, and the rest lies above the north
row. In release 1.1 each channel was scaled from 1.0's by its window's own cell area, and the south band by the area
of its port units (``scripts/outline.py``): the bitmap windows fell from 695 to 565 um2 of cells, the offset
windows from 680 to 571 and the south band's units by 16%. The band between the rows keeps 1.0's 22.8 um. With the
south band left at 43 um it shrank to 16.3 um, and global routing overflowed on 331 edges over the last offset tile
(``runs/route_06.rst``). The value window fell from 568 to 400 um2, which gives a 7 um channel, but there the router
left 373 violations at lane 1's pins, so the value channel keeps 10 um. The channels are sized so that each window's own flops fit between the halos at the placer's density of
about 60%. The first plan sized them from about 0.36 um2 a scan flop and 790 flops a bitmap window, and gave 16 um to
an offset pair and 32 um to a bitmap pair. The frozen netlist has 1,174 flops in each offset window and 1,258 in
each bitmap window (about 0.365 um2 each), so those channels held less than the windows' flops alone, the logic
spilled across the odd macros, and global routing overflowed at their pin edges. Release 1.0's channels held the
following.

.. list-table::
   :header-rows: 1
   :widths: 14 9 20 41 9 7

   * - Channel
     - Width
     - Area between halos (um2)
     - Logic it holds
     - Flops (um2)
     - Fill
   * - bitmap pair
     - 44 um
     - 41 x 46.8 = 1,919
     - staging, two read words, reader and collar of each of the two macros
     - 918
     - 48%
   * - leaf validity
     - open
     - faces the register area
     - one macro's staging, read words and collar
     - 464
     -
   * - offset pair
     - 24 um
     - 21 x 42.0 = 882
     - a beat of staging, the fetch and output queues and prefetch registers, two collars
     - 428
     - 49%
   * - value pair
     - 10 um
     - 7 x 33.6 = 235
     - the two read registers and collars; the staging stands west of the tile
     - 208
     - 88%

The fill is the flops' share of the channel. The placer adds each window's gates, which roughly equal its flop area,
around them. The value pairs keep 10 um channels, and the value window's staging stands west of the tile beside the
compactor that it feeds. With 20 um channels the router left 355 violations in front of lane 1's pins (212 pins at a
0.144 um pitch), most of them M4 spacing and shorts to the macro's supply, and with 10 um it routed clean. We did
not find why lane 1 alone failed. On the fixed outline the floorplan run gave 92 gcell edges over capacity at global routing with the
first plan's channels and 19 with these (``runs/route_04.rst``).

Pins
~~~~

Every wide bus lands on the south edge. The ingest, level and value streams have 519, 75 and 579 signals, 1,173 pins
in the page encoder's order: ingest, then levels, then values, bit 0 westmost within each bus and the sideband after
the data. The pins sit on M5, whose tracks have a 48 nm pitch, at the widest pitch in whole tracks that fits the die
less 4 um at each end, and the row is centred on the edge:

=================================== ================================================
pins                                1,173
widest pitch that fits 331.12 um    floor(331.12 / (1,172 x 0.048)) = 5 tracks
pitch                               0.240 um
edge length needed                  1,172 x 0.240 = 281.3 um
left over                           28.9 um at each end of the 339.12 um die
=================================== ================================================

The ingest pins cover x = 28.9 to 153.2 um, the level pins 153.5 to 171.2 um and the value pins 171.5 to 310.2 um,
under the stager, the walker and the compactor in that order. In release 1.0 the pitch was 6 tracks (0.288 um) on
the 352.08 um die, and the pins stood 7.3 um from each end. The M5 power straps end inside the core and the pins
at the die edge stay clear of them. This order keeps each stream's port registers next to its pins. The ingest beat
crosses the block once, from the broadcast register to the staging in each tile, and the value path stays in the
south-east between the value tile and the value pins.

The north edge holds the 144 other pins at the same pitch. The scan inputs and outputs sit west of ``clk``, which
is at the middle, with ``cfg_phase``, ``rst_n``, ``test_mode`` and ``scan_en`` east of it. The 106 AXI4-Lite pins and
``irq`` sit above the registers at the east end.

Power
-----

Signals use M1 to M7, and M8 and M9 carry only power. The requirement gives each macro's power at full rate at
1.0625 GHz. It scales with the clock, so at 1.2 GHz each figure grows by 941 / 833 (rounded up to 0.1 mW), and the
macros draw 93.6 mW:

======================== ====== ==================== =================== ========
macro                    count  each at 941 ps (mW)  each at 833 ps (mW) mW
======================== ====== ==================== =================== ========
``fakeram_256x64``       8      4                    4.6                 36.8
``fakeram7_64x256``      5      6                    6.8                 34.0
``fakeregfile_128x64``   4      5                    5.7                 22.8
total                                                                    93.6
======================== ====== ==================== =================== ========

For the logic we plan about 70 mW: about 11,500 flops at about 0.75 fJ of clock energy each (ASAP7 TT Liberty) give
9 mW at 1.0625 GHz, the clock tree about as much again, and the wide data buses the rest. The block then draws about
150 mW on 0.044 mm2, about 215 mA at 0.7 V. This is an estimate, and the power check on the workload run's activity
replaces it.

The grid has M1 and M2 rails along the rows, M5 and M6 straps, M7 straps to carry the via stack, and an M8 and M9 mesh
whose M9 straps are the block's supply pins. Each macro gets M5 straps across its M4 supply pins. The mesh is sized
for at most 3% static drop per rail (21 mV at 0.7 V). That limit holds from the block's M9 pins. When the lane sits
under the chip's grid, the chip's drop down to those pins adds to ours, and the 3% is split between the two levels. We
aim the block's grid at about 2%, which leaves 1% for the level above, and the split is fixed when the lane is
integrated.

Clock tree
----------

The clock wires run on M5 and above. The tree is one tree from ``clk``, built through the divider's gate and every
functional clock gate to their flops, so a gate's clock pin is a point inside the tree, not a sink balanced with the
flops. The insertion delay to a gated flop includes its gate and the gate's subtree and is balanced with the ungated
flops'. Release 1.1's tree had 76.2 ps of skew at SS over all ``clk`` registers and 5,740 hold buffers (3.06% of the
cell area), 9% of the grade's period. The grade brings it to at most 35 ps and the hold buffers under 1.5%
(``runs/clock_01.rst``, ``runs/clock_02.rst``):

- the tree is built from SLVT buffers alone, since the builder's own choice of threshold changed from run to run and
  an RVT tree was 100 ps slower;
- the builder works to a skew limit of 20 ps, which it counts with a reserve for routing, and the repairs after it
  keep the tree;
- each functional clock gate is moved to the centroid of its registers before the tree is built, and a group whose
  registers span more than one tile has a gate for each tile in the RTL (the stager's pin buffer by slice, its
  capture and descriptors by depth, its broadcast beat by half slice, and each offset window's staging by macro);
- each SRAM macro is clocked by a branch of its own, described below.

On route_20 the skew is 27.4 ps at SS (25.9 ps at TT, 26.4 ps at FF) and the hold buffers are 1.14% of the cell area.

The SRAM clock pins are taken off the tree before it is built, since the builder would otherwise balance them with the
registers. Each macro then gets a branch of its own: a buffer beside the driver of a tree net one to five buffers
above the register leaf nearest to it, a repeater every 60 um, and a last buffer beside the clock pins. The tap level,
up to two more repeaters and the branch's threshold are chosen for the late arrival at SS that puts the macro closest
to 30 ps ahead of the leaf's registers. A single buffer at the macro on a long stub of a tree net had slowed that net's
registers by up to 16 ps, and left the bitmap macros behind their registers at FF.

The lead is there for hold at the macro inputs. The macro model asks for 50 ps of hold on each of the about 2,500
input pins, and with the macros balanced at FF most of them would need one to three hold buffers (about 17 ps each),
150 to 450 um2 spent at the macros alone. An early macro clock adds its lead to every input's hold slack, costs the
same amount of setup into the macro, and gives it to the paths out of the macro, which have far more than they need.
On route_20 the SRAM clocks lead their registers by 20.2 to 37.3 ps at SS (29.8 ps on average) and by 14.5 to
38.6 ps at FF, and none trails them (``make clock-report``, which lists each macro's lead). Setup into the macros is
the price of the lead. Release 1.0 and 1.1 measured 21 to 48 ps and 21 ps on average with a single buffer at each
macro.

Timing budgets
--------------

The port budgets are taken from the mean clock arrival. They are absolute, since they are the NoC station's and the
page encoder's delays, so the 1.2 GHz grade keeps them and loses the 108 ps of the shorter period inside the block.
What is left for the wire and buffers between pin and register is the period, less 28 ps of setup uncertainty, the
port budget, and the register's setup (input) or clock-to-q (output). The register figures are for the RVT scan flop
(SDFHx1) at SS with a 20 ps clock slew, from the kit's Liberty: 37 ps of setup and 118 ps of clock-to-q into a pin
load (about 6 fF).

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 30 16

   * - Port
     - Period
     - Budget
     - Register
     - Left (ps)
   * - ingest inputs
     - 833
     - 425
     - setup 37
     - 343
   * - ``s_ingest_tready``
     - 833
     - 425
     - clock-to-q 118
     - 262
   * - level and value outputs, from the queue's select register
     - 833
     - 360
     - clock-to-q, select tree and multiplexer
     - 445
   * - ``m_level_tready``, ``m_value_tready``
     - 833
     - 360
     - setup 37
     - 408
   * - AXI4-Lite inputs
     - 1,666
     - 940
     - setup 37
     - 661
   * - AXI4-Lite outputs
     - 1,666
     - 940
     - clock-to-q 118
     - 580
   * - register to register
     - 833
     -
     - clock-to-q 97 (3 fF) and setup 37
     - 671

Each stream output is a two-entry queue (section Speed grade at 1.2 GHz), so ``tready`` loads only its select,
count and valid registers, and the 445 ps of the outputs hold the select register, its tree to about 580
multiplexers along 167 um of value pins, the multiplexer and the wire to the pin. The other functional ports have
half their clock's period and the scan ports 40% of the 10 ns shift period.

The macro paths rest on the abstract, typical-only macro model (218 ps access, 50 ps setup and hold), which the
sign-off timing derates by 10%. They are estimates. The first plan took each macro's clock 50 ps ahead of its
registers; release 1.1's routed block measured 21 ps on average at SS and about 15 ps at FF, and the budgets use that
figure. The clock report gives the lead of each macro.

============================================ ===========================================================
path                                         left at 833 ps (ps)
============================================ ===========================================================
register to macro input, clock 21 ps early   833 - 28 - 21 - 97 - 55 = 632 for collar and wire
macro output to read register, clock early   833 - 28 + 21 - 240 - 37 = 549 for wire
============================================ ===========================================================

SLVT cells may make up at most 32% of the cells. They go first to the ingest copies, the output queues' select trees
and what remains of the walker side.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - 833 ps at SS, 0.63 V, 100 C, hold also at FF, 28 ps setup and 8 ps hold uncertainty (the 1.2 GHz grade
       of the required 941 ps)
     - sign-off timing (slack, corners, parasitics) in every mode
   * - AXI4-Lite at half the core clock (600 MHz in the grade), synchronous, nothing asynchronous
     - sign-off timing and crossings, with ``clk_cfg`` generated from ``clk``
   * - modes func, shift at 100 MHz and bist at core speed
     - sign-off timing, with one constraint set for each mode
   * - port budgets: ingest 425 ps, levels and values 360 ps, AXI4-Lite 940 ps
     - sign-off timing (sdc, and clocks at the port registers)
   * - rectangle at 2.2:1 with the long edge south, 53% starting utilization, 1.5 um halos, macro orientation
     - our floorplan check in CI, on the placed design and the flow's settings
   * - south pins in the page encoder's order, north pins
     - our floorplan check in CI
   * - signals on M1 to M7, M8 and M9 for power
     - sign-off routing, and our floorplan check on the settings
   * - static IR drop within 3% per rail
     - sign-off ir, at the workload's power with the macro powers above
   * - SLVT at most 32% of cells
     - our script on the final netlist
   * - hold buffers under 10% of cell area
     - our script on the final netlist
   * - 16 scan chains, lengths within 5%
     - our floorplan check, and our scan shift simulation through every chain
   * - BIST of all 17 macros with a March-class algorithm in under 20,000 cycles, pass per macro
     - ``+test=bist`` (``bist_cycles``) and ``+test=bist_fault``, through the register port
   * - no functional SRAM path with a timing exception
     - ``make macro-exceptions`` on the placed and the final block, which fails on any path exception of func or
       bist at a macro pin and on any register or port in a macro input's fan-in without a one-period path at
       ``clk`` to it (the BIST-only registers in func and the held test ports aside), and sign-off exceptions for
       the written reasons
   * - 8 leaf slots a cycle inside innermost lists
     - ``+test=workload`` (``inner_rate`` at least 95% of min(``SLOTS``, 8))
   * - the cost model
     - ``+test=workload`` (``model_cycles_pct`` at most 105) and the directed cycle counts
   * - a value at the port within 6 cycles of its read
     - the value-age assertion, in every run
   * - about 50,000 cells
     - the cell count recorded in runs/ at each synthesis
   * - no unknown control output after reset
     - our four-state reset simulation
