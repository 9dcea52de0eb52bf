levelgen interface
==================

levelgen takes a row batch of nested list data on a 512-bit AXI4-Stream, walks its lists depth first, and sends one
repetition and definition level pair for every leaf slot, null list and empty list on a 64-bit stream. The non-null
leaf values leave, compacted, on a 512-bit stream. This page gives what is seen at the ports and registers, fully
enough to build a testbench from. The plan gives the design behind it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - high in every second core cycle, from the chip's clock controller
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, for the whole block
   * - ``irq``
     - out
     - 1
     - ``clk_cfg``
     - level interrupt, ``ERROR & IRQ_ENABLE`` not zero
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - ``clk``
     - scan test; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``
     - scan chains; ``scan_out`` is 0 in the RTL
   * - ``s_ingest_tdata``, ``tuser``, ``tlast``, ``tvalid``, ``tready``
     - in (``tready`` out)
     - 512, 4, 1, 1, 1
     - ``clk``
     - ingest stream
   * - ``m_level_tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``
     - out (``tready`` in)
     - 64, 8, 1, 1, 1
     - ``clk``
     - level stream
   * - ``m_value_tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``
     - out (``tready`` in)
     - 512, 64, 1, 1, 1
     - ``clk``
     - value stream
   * - ``s_axil_*``
     - in, out
     - 106 in all
     - ``clk_cfg``
     - AXI4-Lite register port, 12-bit address, 32-bit data, no ``prot``

Clocks
------

``clk_cfg`` is ``clk`` divided by two inside the block. ``cfg_phase`` is sampled on each rising edge of ``clk`` and
``clk_cfg`` rises on the next edge of ``clk`` when the sample was 1. The chip's clock controller drives ``cfg_phase``
so that these edges are the edges of its own 531.25 MHz register clock, so the register port's phase is fixed at the
boundary and does not depend on when a reset ends. The two clocks are synchronous, and nothing in the block is
asynchronous. ``cfg_phase`` must alternate in every cycle, including during reset. The divider itself has no reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - port, low
     - 8 cycles of ``clk`` (4 of ``clk_cfg``)
     - every register, both clock domains
     - memory contents (never read before written)
   * - soft reset
     - writing 1 to ``CTRL.soft_reset``
     - set by the block, at least 4 cycles
     - stager, windows, walker, evaluator, packer and compactor
     - registers, counters, ``ERROR``, port guards

``rst_n`` passes one register before it reaches the logic, so it acts at the second edge of ``clk`` that samples it
low. A transfer handshaked at the first two such edges is lost, so a source must not count on it. From the cycle after
the second edge on, until the block's reset pipeline releases at most 3 cycles after ``rst_n`` rises,
``s_ingest_tready``, ``m_level_tvalid`` and ``m_value_tvalid`` are 0. The register port's outputs ``irq``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` change only on
edges of ``clk_cfg``, so they are 0 from the first ``clk_cfg`` edge at or after that second edge, one cycle later at
most. A transfer offered from the first cycle after
``rst_n`` rises is taken once the ready rises, and a register access in the first ``clk_cfg`` cycle after that is
served normally.

The soft reset clears the datapath without breaking either AXI4-Stream rule or the pairing of batches across the two
outputs:

1. The datapath is held in reset at once. Beats held inside it are lost.
2. A beat that an output is offering stays, unchanged, until it is accepted.
3. Each output then sends a beat with ``tkeep`` zero and ``tlast`` set for each batch that has begun and that the
   output has not yet ended, so both outputs end the same number of batches.
4. If a batch is open at the ingest port (a beat of it was accepted and its ``tlast`` beat was not), the port accepts
   and discards beats up to and including that batch's ``tlast`` beat. It does not accept the next batch's header
   while the soft reset lasts. An illegal beat among those that a soft reset discards may set its ``ERROR`` bit, but it
   does not halt the block.
5. When all three ports are done and at least 4 cycles have passed, the datapath leaves reset and
   ``CTRL.soft_reset`` reads 0.

So every batch accepted before a soft reset appears on the outputs in full, or as a truncated batch (a prefix of its
level pairs and a prefix of its values, then ``tlast`` on both), or not at all, and batches are never reordered. A
soft reset also ends a halt (see Errors) and a write of ``CTRL.soft_reset`` while one is running has no further
effect.

Ingest stream
-------------

A row batch is a header beat followed by segments. ``s_ingest_tlast`` marks the batch's last beat, and
``s_ingest_tuser`` gives the kind of every beat. While ``s_ingest_tvalid`` is 0 the block ignores ``s_ingest_tdata``,
``s_ingest_tuser`` and ``s_ingest_tlast``, which may hold any value.

.. list-table::
   :header-rows: 1

   * - ``tuser``
     - Kind
     - Present when
     - Beats
   * - 0
     - header
     - always, first beat of the batch
     - 1
   * - 1 to 4
     - offsets of list depth 0 to 3
     - depth ``d < D``
     - ceil((m\ :sub:`d` + 1) / 16)
   * - 5 to 8
     - validity of list depth 0 to 3
     - ``d < D`` and depth ``d`` nullable
     - ceil(m\ :sub:`d` / 512)
   * - 9
     - leaf validity
     - leaf nullable
     - ceil(L / 512)
   * - 10
     - leaf values
     - always
     - ceil(L / 16)
   * - 11 to 15
     - none
     - never
     - error

Each segment starts on a new beat. Offsets and values are 32-bit words, entry k in bits 32k+31:32k of its beat; a
validity bit k is bit k of its beat. Bits past the end of a segment's last beat are ignored. After the header the
beats of different segments may come in any order, but the beats of one segment come in order. Every segment must be
complete when the ``tlast`` beat arrives. A segment with no entries has no beats.

The header beat holds:

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Meaning
   * - 0
     - ``rows``
     - number of depth-0 lists R, 0 to 1,023
   * - 1, bits 3:0
     - ``first_repetition``
     - repetition level of the batch's first pair, 0 for a batch that starts a row, otherwise 1 to D
   * - 2 + 2d
     - ``first_offset[d]``
     - offset 0 of depth ``d``
   * - 3 + 2d
     - ``last_offset[d]``
     - offset m\ :sub:`d` of depth ``d``
   * - others
     -
     - ignored, as are bits 31:4 of word 1 and the words of depths ``d >= D``

The list counts are m\ :sub:`0` = R and m\ :sub:`d+1` = ``last_offset[d] - first_offset[d]``, and the leaf count is
L = m\ :sub:`D`. A batch may hold at most 1,023 lists at any depth and 1,024 leaves. The offsets are Arrow offsets:
list k of depth d has the children ``offset[k]`` to ``offset[k+1] - 1`` of depth d + 1 (or leaves), counted from
``first_offset[d]``. ``offset[0]`` must equal ``first_offset[d]`` and ``offset[m]`` must equal ``last_offset[d]``.

``first_repetition`` lets the DMA split a row that does not fit in one batch. The first batch carries the row's
first part with ``first_repetition`` 0. The next batch describes the rest as ordinary lists, the enclosing lists
that continue from the previous batch included, and gives in ``first_repetition`` the level at which its first pair
continues the row. Only the first pair's repetition level changes; definition levels are those of the lists as
described.

The column schema comes from ``SCHEMA`` and is sampled when the header beat is accepted, so a change applies from the
next batch on.

``s_ingest_tready`` is registered. It is 1 while the port's six-beat buffer has a free entry, the block is not
halted and not in reset, no BIST run is active and ``CTRL.enable`` is 1, except that it also accepts the beats that a
soft reset discards (see Resets). The value window writes one row of 8 values
a cycle, which equals the full rate, so long batches reach the full rate only when the DMA interleaves the segments so
that value beats are not held back behind a long run of other beats (see Rate).

Levels
------

D is the number of list depths (1 to 4), n\ :sub:`d` is 1 if list depth d is nullable, and n\ :sub:`leaf` is 1 if the
leaf is nullable. The walker visits every row depth first in index order. A null list's children are skipped, even
when its child range is not empty. Each of these gives one pair:

.. list-table::
   :header-rows: 1

   * - Item at depth d
     - Definition level
   * - null list (nullable and its validity bit 0)
     - sum over j < d of (1 + n\ :sub:`j`)
   * - empty list (not null, no children)
     - sum over j < d of (1 + n\ :sub:`j`) + n\ :sub:`d`
   * - null leaf (leaf nullable, validity bit 0)
     - sum over j < D of (1 + n\ :sub:`j`)
   * - leaf
     - sum over j < D of (1 + n\ :sub:`j`) + n\ :sub:`leaf`

The maximum definition level is therefore at most 9 and the maximum repetition level is D. The repetition level of
a pair is 0 for the first pair of a row, d for the first pair inside a list of depth d that is not the first child of
its parent list (depth d - 1), and D for a leaf that is not the first leaf of its innermost list. The first pair of a
batch takes ``first_repetition`` instead.

Example, D = 2, both lists and the leaf nullable (maximum definition 5), rows ``[[[1, null]], null, [], [[]], [null]]``
where the last row holds a null inner list::

    row 0  [ [1, null] ]   pairs (0,5) (2,4)
    row 1  null            pair  (0,0)
    row 2  []              pair  (0,1)
    row 3  [ [] ]          pair  (0,3)
    row 4  [ null ]        pair  (0,2)

Level stream
------------

Byte k of ``m_level_tdata`` holds pair k, repetition in bits 3:0 and definition in bits 7:4. Pairs fill a beat from
byte 0 and ``tkeep`` marks them (``tkeep`` is 2\ :sup:`n` - 1). Every beat of a batch but its last holds 8 pairs.
The batch's last beat has ``tlast`` and holds 1 to 8 pairs, or none (``tkeep`` zero) when the batch has no rows.
Bytes outside ``tkeep`` are zero. While ``m_level_tvalid`` is 0, ``m_level_tdata``, ``m_level_tkeep`` and
``m_level_tlast`` are undefined and must be ignored.

Value stream
------------

Lane k of ``m_value_tdata`` (bits 32k+31:32k) holds a 32-bit value, and ``tkeep`` marks lanes in groups of four bytes,
filled from lane 0. The values are the leaf values whose leaf is present (validity bit 1, or leaf not nullable) and
whose enclosing lists are all walked, in walk order. A beat before the batch's last holds 1 to 16 values. It may hold
fewer than 16 because a value must reach the port within 6 cycles of its read from the value window (cycles in which
the port holds a beat with ``m_value_tready`` low are not counted). The batch's last beat has ``tlast`` and holds 0
to 16 values. Every batch ends the value stream with a ``tlast`` beat, so both outputs carry the same number of
batches. Lanes outside ``tkeep`` are zero. While ``m_value_tvalid`` is 0, ``m_value_tdata``, ``m_value_tkeep``
and ``m_value_tlast`` are undefined and must be ignored.

Each output's pins are driven from a two-entry queue through a 2:1 multiplexer whose select is a register, so every
output pin changes only after a rising edge of ``clk``. ``tvalid`` and the data of an offered beat do not change until
it is accepted.

Rate
----

One walker cycle is spent on each null list, each empty list, and each descent into a non-empty list that is not
innermost; an innermost list of n leaves takes ceil(n / ``SLOTS``) cycles, its descent folded into the first. Pops are
free. The model's cycle count of a batch is the sum of these. A batch also takes a start-up, which overlaps the
previous batch when the batches come back to back. A batch's close takes no cycle of its own, so back-to-back batches
run within 105% of the larger of 5 cycles and two cycles more than the largest of the model's count, the batch's beat
count and twice its value beats, at every depth and nullability, when the ingest beats come in an order that keeps the
walk fed. That order has two rules. Each offset or validity beat must be offered before every value beat that holds a
leaf which the walk reaches after the first list or leaf that the beat describes. No two value beats may be offered
more than two cycles apart, except that the header and the beats that the first rule puts before a batch's first value
beat come between that beat and the previous batch's last one. The value window writes a beat in two cycles, which is
the walk's own rate, so the ingest cannot run ahead of the walk, and cycles that the walk spends waiting for a late
offset or validity beat are not made up. The beat count bounds short batches because the ingest port takes at most one
beat a cycle, and the value beats bound batches whose values lie mostly under null lists. A batch takes at least 5
cycles, because the stager sizes and queues one header before it decodes the next. Two costs lie outside the model.
The start-up is paid in full after the block has been idle. The ports then show
it from the edge that accepts the header to the edge that accepts the batch's first level beat. For a batch of one row
with one list at every depth and one leaf, whose segments follow the header one beat a cycle (offsets, then validity,
then leaf validity, then values), it is about 17 cycles at D = 1, 22 at D = 2, 27 at D = 3 and 32 at D = 4 for a schema
with no nullable level, and up to 10 cycles more with nullable levels (22, 28, 35 and 42 with every level nullable). A
batch whose null lists skip more child lists at one depth than about four times its model cycles runs at that depth's
offset write rate (16 offsets in 4 cycles), because its offsets cannot be written faster than they are skipped.
``SLOTS`` is 8 (``levelgen_pkg``). The level port carries at most 8 pairs a beat, so the rate inside innermost lists is
min(``SLOTS``, 8) leaf slots a cycle.

Errors
------

An error sets its bit in ``ERROR`` and halts the block at the same edge of ``clk``, E, which for a kind error is two
edges after its beat is accepted. ``irq`` rises at the first edge of ``clk_cfg`` after E. ``s_ingest_tready`` falls and
the walker stops. The level output finishes only a beat that it is offering. The value output still sends the values
that it holds, at most nine beats accepted after E. These are the two beats of its output queue and up to seven beats
that the packer makes of the 15 values that it may hold and of the groups, up to 8 values each, in the compactor's
three-entry group queue and its issued, read and select registers. The packer sends a partial beat when a value would
otherwise reach the port late, so a group can leave in a beat of its own. Groups leave in walk order, each once the
value beats that hold its values have been written into the value window.

Both outputs then carry a prefix of the batch's pairs and values, and a soft reset closes the batch on both (see
Resets) and ends the halt. Clearing the bit in ``ERROR`` does not end the halt. Only a soft reset or ``rst_n`` does. A
batch whose header fails the ``capacity``, ``schema`` or ``first_repetition`` check never reaches the walker, so
neither output carries any beat of it, before or after the soft reset. An offsets error stops the level pairs at or
before the bad list. A beat that falls under several rules of the table sets the bit of at least one of them, and
which ones it sets is free.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``kind``
     - a beat has ``tuser`` 11 to 15
   * - 1
     - ``header``
     - a batch's first beat is not a header, a header comes inside a batch, or a header's ``first_repetition`` is
       above D. A header inside a batch starts no batch, so neither output carries a beat of the batch that it heads.
   * - 2
     - ``length``
     - a segment gets more beats than its length, a beat comes for a segment that the schema leaves out, or
       ``tlast`` comes before every segment is complete
   * - 3
     - ``capacity``
     - a header's counts exceed 1,023 lists at a depth or 1,024 leaves, or a ``last_offset`` is below its
       ``first_offset``
   * - 4
     - ``offsets``
     - a walked non-null list's end offset is below its start offset, its range leaves the header's first and last
       offsets, or it starts below the end of the previous walked non-null list at its depth. Offsets inside a
       range skipped by a null list, and a null list's own offsets, are not checked.
   * - 5
     - ``schema``
     - ``SCHEMA.depth`` is 0 or above 4 when a header is accepted
   * - 8
     - ``bist_done``
     - a BIST run ended (an event, not an error: it does not halt)
   * - 9
     - ``bist_refused``
     - ``BIST_CTRL.start`` was written while the datapath was not idle, while ``CTRL.enable`` was 1 or while a soft
       reset ran (does not halt)

Registers
---------

All registers are 32 bits at 4-byte aligned addresses. Bits without a field read 0 and ignore writes. Unmapped and
unaligned addresses read 0 and ignore writes, and every response is OKAY. Write strobes select bytes. The port handles
one write and one read at a time and raises ``awready`` and ``wready`` once both the address and the data have arrived.
A read and a write to the same register in the same cycle return the value before the write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C47_0101
     - identification; bits 7:0 are the revision (see Releases)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable`` (ingest allowed); bit 1 ``soft_reset``, write 1 to start, reads 1 until done; bit 2
       ``clear_counters``, write 1 to clear the four counters, reads 0
   * - 0x008
     - ``SCHEMA``
     - RW
     - 0x0000_0001
     - bits 2:0 ``depth`` D; bits 7:4 ``list_nullable``, bit 4 for depth 0; bit 8 ``leaf_nullable``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0001
     - bit 0 ``idle`` (no batch or beat anywhere in the block); bit 1 ``halted``; bit 2 ``soft_reset``; bit 3
       ``bist_running``; bit 4 ``bist_done`` (the same flag as ``BIST_STATUS.done``)
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - the bits of the error table
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``ERROR`` bit
   * - 0x020
     - ``BATCHES_IN``
     - RO
     - 0
     - ingest ``tlast`` beats accepted, wrapping
   * - 0x024
     - ``BATCHES_OUT``
     - RO
     - 0
     - level ``tlast`` beats accepted, wrapping
   * - 0x028
     - ``LEVEL_PAIRS``
     - RO
     - 0
     - pairs accepted at the level port, wrapping
   * - 0x02C
     - ``VALUES_OUT``
     - RO
     - 0
     - values accepted at the value port, wrapping
   * - 0x040
     - ``BIST_CTRL``
     - W
     - 0
     - bit 0 ``start``, write 1 to start a run; reads 0
   * - 0x044
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 ``running``; bit 1 ``done``; bit 2 ``pass``, every macro passed
   * - 0x048
     - ``BIST_PASS``
     - RO
     - 0
     - bits 16:0, 1 for each macro that passed the last run (valid with ``done``)
   * - 0x04C
     - ``BIST_FAIL``
     - RO
     - 0
     - bits 16:0, 1 for each macro that failed the last run

A read handshaked at the edge R shows ``STATUS.idle`` and ``STATUS.halted`` as they stood after the edge R - 1.
``halted`` is set at the edge at which an error sets its ``ERROR`` bit, and it is cleared three edges after the edge W
of the ``CTRL`` write that starts a soft reset, so a read from W + 4 on shows it clear. ``idle`` falls at the edge after
the ingest port accepts a beat into an idle block, and it rises at the edge after an output accepts the beat that
leaves the block empty.

Counters
~~~~~~~~

A counter counts what its port accepts, wrapping at 2\ :sup:`32`: ``BATCHES_IN`` the ingest beats with ``tlast``,
``BATCHES_OUT`` the level beats with ``tlast``, ``LEVEL_PAIRS`` the pairs that ``tkeep`` marks and ``VALUES_OUT`` the
lanes that ``tkeep`` marks. A beat is accepted at the rising edge of ``clk`` that samples ``tvalid`` and ``tready``
high. The closing beats of a soft reset are counted like any other, and so are the ingest beats that a soft reset
accepts and discards (its ``tlast`` beat counts in ``BATCHES_IN``). A read whose address handshake
(``s_axil_arvalid`` and ``s_axil_arready`` high) is sampled at the edge R returns the count of what was accepted at
edges up to and including R - 5, so the beats of the last four edges are not yet in it.

``rst_n`` clears the counters, and so does writing 1 to ``CTRL.clear_counters`` with ``s_axil_wstrb[0]`` set. The
soft reset keeps them. Let W be the edge of ``clk`` at which the ``CTRL`` write's handshake is sampled
(``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_awready`` and ``s_axil_wready`` high). W is always an edge of
``clk_cfg``, and the clear acts at the edge W + 2 on all four counters at once:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - a beat accepted at an edge up to and including W + 2
     - not counted after the clear
   * - a beat accepted at W + 3 or later
     - counted
   * - a read handshaked at W + 2 or earlier
     - the count before the clear, of what was accepted up to R - 5
   * - a read handshaked at W + 4 or later
     - the count of what was accepted at the edges W + 3 to R - 5, which is 0 for W + 4 and W + 6

Every part of a counter is cleared together, carries between its parts included, so no read after the clear returns
a part of the old count. For example, with the lane idle and ``LEVEL_PAIRS`` at 0x0030_0A10, software writes
``CTRL`` = 0x5 (``enable`` kept at 1). A read handshaked at W + 2 returns 0x0030_0A10, and every read from W + 4 on
returns 0 until the next pair is accepted. If the level port instead accepts a beat of 8 pairs at every edge, reads
at W + 8 and W + 10 return 8 and 24. Because ``enable`` shares the byte, a clear must be written with the value that
``enable`` is to keep. The clear never changes ``ERROR``, ``STATUS``, the halt, the BIST results or any state of the
datapath.

Releases
~~~~~~~~

``ID`` bits 7:0 give the revision. Release 1.1 reads 0x4C47_0100 and ignores ``CTRL`` bit 2, so its counters are
cleared by ``rst_n`` only. Release 1.2 reads 0x4C47_0101 and has ``CTRL.clear_counters``. Software must check that the
revision is 1 or more before it relies on the clear.

Where two requests meet on one register or resource, the outcome is as follows. W is the edge of ``clk`` at which the
write's handshake is sampled.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a read and a write of the same register in the same cycle
     - the read returns the value before the write
   * - a read handshaked at a later edge of ``clk_cfg`` than a write of the same register
     - the read returns the register as the write left it
   * - an error event and a W1C write of ``ERROR`` that clears its bit
     - the write clears the bit of an event that the block has recorded by W, and the bit stays set for one recorded
       at W + 1 or later. Every error is recorded at least two edges after the beat behind it, so the bit stays set if
       that beat is accepted at W - 1 or later. For an earlier beat the outcome is free, except in a block that was
       idle before the beat, where a kind, header or schema error is recorded exactly two edges after it and is
       cleared if the beat is accepted at W - 2 or earlier. ``bist_done`` is recorded three edges before the edge I
       that first samples ``irq`` high with ``IRQ_ENABLE`` bit 8 set, so a write at I - 3 or later clears it and one
       at I - 5 or earlier leaves it set.
   * - a counter read while the counter is incremented
     - the read returns the value before the increment
   * - ``BIST_CTRL.start`` while a batch is in the block, while ``CTRL.enable`` is 1, or while a soft reset runs
     - the start is ignored and ``ERROR.bist_refused`` is set
   * - ``BIST_CTRL.start`` during a BIST run
     - the start is ignored and sets no ``ERROR`` bit
   * - ``CTRL.soft_reset`` during a BIST run
     - the soft reset starts when the run has ended; the run is not cut short
   * - ``CTRL.enable`` cleared in the middle of a batch
     - the port stops accepting beats, though a beat may still be accepted at W + 1 and none from W + 2 on. The
       beats already accepted are walked and sent
   * - ``SCHEMA`` written while a batch is in the block
     - the batch keeps the schema sampled at its header; the next header takes the new value
   * - ``SCHEMA`` written as a header is accepted
     - a header accepted at W or earlier takes the old value, and one accepted at W + 1 or later takes the new one
   * - a beat accepted at W + 2, the edge at which ``CTRL.clear_counters`` acts
     - the beat is not counted; a beat at W + 3 is
   * - a counter read handshaked at W + 2
     - the read returns the count before the clear
   * - ``clear_counters`` written together with ``enable`` or ``soft_reset`` in one ``CTRL`` write
     - each takes effect as if written alone: ``enable`` from W, the soft reset starts, and the counters count from
       W + 3, closing beats of the soft reset included
   * - ``clear_counters`` written during a soft reset
     - the counters are cleared and count the closing beats accepted from W + 3; the soft reset goes on unchanged
   * - ``clear_counters`` written during a BIST run
     - the counters are cleared; the run, ``BIST_STATUS``, ``BIST_PASS`` and ``BIST_FAIL`` are unchanged
   * - ``clear_counters`` written in the first ``clk_cfg`` cycle after ``rst_n`` or a soft reset ends
     - the write is served and the counters are cleared as at any other time
   * - ``clear_counters`` written in either phase of ``clk_cfg`` against a stream of beats
     - the same outcome, since W is an edge of ``clk_cfg`` and the beats are counted by edges of ``clk``: beats at
       W + 2 and earlier are cleared, and beats from W + 3 on are counted

Memory BIST
-----------

Software clears ``CTRL.enable`` and waits for ``STATUS.idle`` before a run. Writing 1 to ``BIST_CTRL.start`` while
``STATUS.idle`` is 1 and ``CTRL.enable`` is 0 starts a March C- run on all 17 macros at core speed, with a solid and a
checkerboard background, so each word of a macro is written ten times and read ten times in a run. ``s_ingest_tready``
is 0 while it runs. The run takes 5,120 cycles plus a few of pipeline, compares its last read, then sets
``BIST_STATUS.done``, ``BIST_PASS``, ``BIST_FAIL`` and ``ERROR.bist_done``, and resets the datapath, whose memory
contents it has overwritten. A start written while the datapath is not idle, while ``CTRL.enable`` is 1 or while a
soft reset runs is ignored and sets ``ERROR.bist_refused``. A halted block is not idle, so a start is refused until a
soft reset has ended the halt. A start written during a run is ignored and sets no ``ERROR`` bit.

The controller steps through addresses 0 to 255 for all macros at once, and a collar whose macro has fewer words
skips the higher addresses, so the run lasts as long as the deepest macro needs. With ``IRQ_ENABLE`` bit 8 set,
``irq`` is first sampled high at edge W + 5,131 of ``clk``, W being the edge that samples the ``BIST_CTRL`` write's
handshake. The testbench (``+test=bist``) measures this on the RTL and on the routed netlists of route_05, route_11
and eco_01.

Each macro has the same bit in ``BIST_PASS`` and ``BIST_FAIL``. The instance paths are those of the netlist, and the
position is the macro's lower-left corner in the routed layout of releases 1.1 and 1.2 (route_11 and eco_01, die
339.12 x 153.36 um). The DEF writes
R0 as N and MY as FN.

.. list-table::
   :header-rows: 1

   * - Bit
     - Instance
     - Master
     - Holds
     - x, y (um)
     - Orientation
   * - 0
     - ``u_offset_window_0.u_even.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 0, even words
     - 2.160, 38.880
     - MY
   * - 1
     - ``u_offset_window_0.u_odd.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 0, odd words
     - 39.096, 38.880
     - R0
   * - 2
     - ``u_offset_window_1.u_even.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 1, even words
     - 58.968, 38.880
     - MY
   * - 3
     - ``u_offset_window_1.u_odd.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 1, odd words
     - 95.904, 38.880
     - R0
   * - 4
     - ``u_offset_window_2.u_even.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 2, even words
     - 115.776, 38.880
     - MY
   * - 5
     - ``u_offset_window_2.u_odd.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 2, odd words
     - 152.712, 38.880
     - R0
   * - 6
     - ``u_offset_window_3.u_even.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 3, even words
     - 172.584, 38.880
     - MY
   * - 7
     - ``u_offset_window_3.u_odd.u_macro``
     - ``fakeram_256x64``
     - offsets of list depth 3, odd words
     - 209.520, 38.880
     - R0
   * - 8
     - ``u_bitmap_window_0.u_sram.u_macro``
     - ``fakeram7_64x256``
     - validity of list depth 0
     - 2.160, 103.680
     - MY
   * - 9
     - ``u_bitmap_window_1.u_sram.u_macro``
     - ``fakeram7_64x256``
     - validity of list depth 1
     - 71.280, 103.680
     - R0
   * - 10
     - ``u_bitmap_window_2.u_sram.u_macro``
     - ``fakeram7_64x256``
     - validity of list depth 2
     - 107.568, 103.680
     - MY
   * - 11
     - ``u_bitmap_window_3.u_sram.u_macro``
     - ``fakeram7_64x256``
     - validity of list depth 3
     - 176.688, 103.680
     - R0
   * - 12
     - ``u_bitmap_window_4.u_sram.u_macro``
     - ``fakeram7_64x256``
     - leaf validity
     - 212.976, 103.680
     - MY
   * - 13
     - ``u_value_window.u_lane_0.u_macro``
     - ``fakeregfile_128x64``
     - values, lanes 0 and 1 of each row
     - 280.368, 47.520
     - MY
   * - 14
     - ``u_value_window.u_lane_1.u_macro``
     - ``fakeregfile_128x64``
     - values, lanes 2 and 3 of each row
     - 298.728, 47.520
     - R0
   * - 15
     - ``u_value_window.u_lane_2.u_macro``
     - ``fakeregfile_128x64``
     - values, lanes 4 and 5 of each row
     - 310.176, 47.520
     - MY
   * - 16
     - ``u_value_window.u_lane_3.u_macro``
     - ``fakeregfile_128x64``
     - values, lanes 6 and 7 of each row
     - 328.536, 47.520
     - R0

A ``fakeram_256x64`` holds 256 words of 64 bits (two offsets), a ``fakeram7_64x256`` 64 words of 256 bits and a
``fakeregfile_128x64`` 128 words of 64 bits (two values) on a write and a read port, so a run makes 5,120, 1,280
and 2,560 accesses to each of them.
