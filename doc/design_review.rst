levelgen design review
======================

The plan was reviewed before design work, from the requirements and the plan alone. Each review hunted one kind of
failure across the whole design: ordinary operation, then limits, errors and mode changes, then the budgets. Only
faults shown by a concrete case were kept. R1 to R11 came from that review. R12 to R16 came from the same kind of
review of the changes made after it. R17 to R19 came from a review of the value compactor's re-read in stalls (SRAM read
data that do not hold), by a reviewer who had no part in the change, given the requirements, the plan and the change. The fixes are in levelgen plan and levelgen interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``tready`` registered at an output pin, the page encoder drops ``tready`` for one cycle while beat A is
       offered. The output register loads beat B on the stale ready and A is lost, and when ready returns A is sent
       twice.
     - high
     - The pin's ``tready`` acts on the output directly, never through a register of its own. From release 1.3
       on it loads only the select and count registers of a two-entry output queue (G1), and the stall sent
       upstream comes from the count.
     - ``+test=random``, seeds 1 and 2, with random ``tready`` on both outputs, single-cycle drops included. The
       scoreboard checks every beat exactly once.
   * - R2
     - One ingest register, with ``s_ingest_tready`` registered from an empty staging register. Two value beats
       come back to back, and the second is taken while the first one's second row still holds the register. A
       row is lost.
     - high
     - A beat buffer at the port, with ``s_ingest_tready`` registered as "an entry is free". The plan's two entries
       were raised to four, because a beat waiting for a busy window holds one entry, and with a registered
       ``tready`` two entries then halve the port's rate.
     - ``+test=random``, seeds 1 and 2, with ``s_ingest_tvalid`` held high across segment kinds and windows stalled
       by output back-pressure. The scoreboard checks every value.
   * - R3
     - All windows written through one path. At D = 1 with 128 lists of 8 leaves the model gives 128 cycles, but
       ingest needs 166 (4 write cycles an offset beat, 2 a value beat), and ``model_cycles_pct`` reads 130.
     - high
     - Each window has its own staging and the windows are written in parallel. The port takes a beat a cycle, and
       the value write port (8 values a cycle) equals the full rate.
     - ``+test=workload``, ``model_cycles_pct`` and ``inner_rate``, with back-to-back batches of short and long
       lists.
   * - R4
     - An offset pair read as two words on every step. At D = 1 with batches of 1,023 single-value lists both
       depth-0 macros are read in every cycle, the next batch's offsets cannot be written, and a batch takes about
       1,288 cycles against 1,023.
     - high
     - The reader streams one word a read from alternate macros and reads both only to re-seek. Each macro has a
       free cycle at least every other cycle.
     - ``+test=workload``, back-to-back single-element batches, held to the model within 5%.
   * - R5
     - A 24-leaf list starting at lane 3, with separate alignment and compaction stages. The first row's values wait
       in the packer until the next group fills the beat and reach the port 7 cycles after their read. At
       ``SLOTS`` = 6 even aligned lists take 7, and sparse values wait without bound.
     - high
     - One select does alignment and compaction, and the packer sends a partial beat before its oldest value passes
       the bound.
     - The value-age assertion in every run, and ``+test=directed`` with sparse values, unaligned starts and long
       null runs.
   * - R6
     - The chip's reset path to ``rst_n`` has one flop more than its own divider's. ``clk_cfg`` then rises on the
       other core edges, and an AXI4-Lite input launched by the chip with 940 ps of delay is captured 941 ps later,
       1 ps after it arrives.
     - high
     - ``cfg_phase`` comes from the chip's clock controller and is registered into the divider gate's enable, so
       the phase is given at the boundary.
     - ``+test=phase``, with ``cfg_phase`` started on either parity and ``rst_n`` released on either parity, and
       register reads and writes checked.
   * - R7
     - The divider's toggle sits in the soft-reset domain. A soft reset either stops ``clk_cfg``, and
       ``CTRL.soft_reset`` can never be cleared, or runs ``clk_cfg`` at the core rate while the registers are live.
     - high
     - The divider, the reset pipeline and the registers take ``rst_n`` only. The soft reset clears the datapath.
     - ``+test=resets``, a soft reset in mid-traffic followed by register accesses in the first cycles after it
       ends.
   * - R8
     - D = 2, list 0 null over inner lists 0 to 39, and list 1 holding 8 leaves from leaf 600. The readers learn
       leaf 600 only in cycle 3, and the two lists cost 4 cycles instead of 3. At D = 4 each depth adds a read.
     - medium
     - The readers look ahead and re-seek during earlier steps (extended by R16). A cost left for skips over
       several depths is listed below as a deviation.
     - ``+test=directed``, nulls over non-empty ranges at each depth, held to the cost rule. A gap is listed in
       ``tb/pending``.
   * - R9
     - A batch of 0 rows ends the value stream with a zero-``tkeep`` ``tlast`` beat and sends no level beat. Every
       later batch's levels then pair with the previous batch's values.
     - medium
     - Every batch ends both streams with a ``tlast`` beat, with ``tkeep`` zero where the stream has nothing.
     - ``+test=empty``, with empty batches, all-null batches and batches without a present value between normal
       ones, and the batch count checked on both streams.
   * - R10
     - Bitmap channels of 16 um. Each macro puts about 790 flops and 1,700 gates into its channel, a facing pair
       needs about 870 um2 against the 608 um2 between its halos, and the spill drags about 1,000 pin nets over the
       macros.
     - medium
     - Bitmap pair channels of 32 um, which makes the north row about 255 of 309 um.
     - The floorplan run's utilization map of each channel and the global-route congestion map
       (``doc/congestion.png``). On route_03 the global router's final report marks 89 gcells one track over
       their capacity (58 gcell edges in its log, all with free tracks), and none lies in a bitmap channel.
       Most sit in the 3 um gap between the back-to-back bitmap tiles 2 and 3 and at the pin edges of two offset
       macros in the middle row.
   * - R11
     - The locked ``cells = 100000`` lets a netlist of 149,000 cells pass the size check.
     - medium
     - None to the locked limit. It is a ceiling against synthesis settings alone, which move the count by half.
       The planned size of about 50,000 cells is held by the cell count at every synthesis and by ``SLOTS``, and
       the README reports it. The first full synthesis gave 91,627 cells with 21,896 flops, most of them the
       staging registers, read words and queues that the plan's units need. ``SLOTS`` = 6 gave 90,727 cells at
       three quarters of the rate, so ``SLOTS`` stays 8. Local resets and shorter paths in the port units then
       added 5% (96,383 cells, ``synth_04``), and the corrected planned size is about 96,000 cells, under the
       locked ceiling.
     - The cell count recorded in ``runs/`` at each synthesis (``synth_03``, ``synth_slots6``).
   * - R12
     - A row with more than 1,024 leaves, or more than 1,023 lists at a depth, fits in no batch and cannot be sent.
     - high
     - Fixed in the specification. The DMA splits the row across batches, and the header's ``first_repetition``
       gives the repetition level of each later batch's first pair.
     - ``+test=directed``, rows split with ``first_repetition`` 3, 2 and 1, and ``+test=malformed``, a header over
       the capacity.
   * - R13
     - D = 1 with single-leaf lists, one leaf step a cycle. A value row read once and used over eight cycles holds
       its last value about 8 cycles before the select, past the six-cycle bound.
     - high
     - The compactor issues the reads of every leaf group when it takes the group, and reuses a row only if it
       was read in the cycle before. Every value is read at most one cycle before it is selected.
     - The value-age assertion in every run, and the single-leaf cases of ``+test=directed``. The worst age seen
       at the port is 6 cycles.
   * - R14
     - A soft reset in mid-traffic. An output withdraws a beat that it was offering, the two outputs end different
       numbers of batches, and the rest of an open ingest batch arrives as a batch without a header.
     - high
     - The soft-reset sequence. Offered beats complete, each open batch is closed on both outputs with a
       zero-``tkeep`` ``tlast`` beat, and ingest is discarded through the open batch's ``tlast``. The registered
       ``s_ingest_tready`` follows the soft-reset request a cycle ahead of the drain, so no new header is taken in
       the reset's first cycle.
     - ``+test=resets`` at seeds 1 and 3 (seed 3 offers a header in that first cycle).
   * - R15
     - D = 1 batches of 128 lists of 8 leaves with serial segments. The 9 offset beats take about 36 cycles to write
       while the value beats wait behind them, and the value write port idles about 30 cycles a batch, about 6.4
       leaves a cycle.
     - medium
     - Segments may interleave at beat granularity. Each beat goes to the staging of its window, and the value
       staging holds at least two beats.
     - ``+test=workload``, ``inner_rate`` and ``model_cycles_pct``.
   * - R16
     - D = 4, null lists over nested children. Finding the next non-null list's leaves needs chained offset reads,
       one for each depth, and with one-list look-ahead each read adds to the one cycle that the requirement
       allows for a null list.
     - medium
     - Each depth's reader runs several lists ahead and passes the child ranges of non-null lists to the next depth
       through a queue, so the dependent reads overlap earlier steps. A cost that remains is listed below as a
       deviation.
     - ``+test=rate``, back-to-back batches of null lists over non-empty children at D = 3 and D = 4, held to the
       model's cycles exactly.

   * - R17
     - A core or soft reset that starts while the value port stalls. The compactor still re-reads the last tick's
       rows in the first two cycles of the reset (rows 7, 7, 6, 6 on all four macros in cycles 8 and 9 of one
       trace), and the value window's write port writes in the same two cycles. The plan said nothing of accesses
       during a reset.
     - low
     - None to the RTL: the words read are discarded, a read changes no contents, and BIST cannot run during a
       reset. The plan's Value path section now states that value-window reads and writes can go on for two cycles
       after a reset is asserted.
     - ``+test=resets`` at seeds 1, 3, 4, 13 and 15, which reset during value-port stalls and check every beat
       after the reset. The review's own bench counted 569 macro reads in the first cycle of a core reset and 802
       in the first cycle of a soft reset over its 88 cases, all discarded.
   * - R18
     - The plan's Value path section still gave the old read rule (a reread of the next leaf's row in every cycle
       without a leaf step, which the RTL never did) and the old table, and said nothing of read data that do not
       hold.
     - low
     - The section is rewritten: reads per group, the re-read of a stall, the read register taking a word only in
       the cycle after a read of it, age counted from a value's first read, and two cycle tables, one of them
       across a four-cycle stall. The review reproduced both tables cycle for cycle from the RTL.
     - ``+test=ring_wrap`` (stalls across ring row 127 to 0, sixty times), ``+test=random`` at seeds 1 and 2 with
       random ``tready``, and the value-age assertion in every run.
   * - R19
     - The change's commit gives the read address path's slack at synthesis with ideal clocks as 470 ps before and
       371 ps after it. Synthesized again, the worst read-enable slack was 169 ps before and 203 ps after, and the
       worst read-address slack 312 ps and 362 ps: the mapping moves more than the change does.
     - low
     - None to the RTL. The change's cost is quoted from the routed block instead: on ``route_04``, setup into
       the four value register files' read ports has 161.7 to 201.7 ps of slack at SS, and hold at their inputs
       34.7 ps or more at FF.
     - ``make clock-report`` on ``route_04`` (run record route_04), and the timing reports of ``make signoff``.

The clock gating of release 1.1 was reviewed in the same way, from the requirements and the whole plan, by one
review that hunted all three kinds of failure. Its findings are C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The plan called the functional gates leaves of the one tree. Balanced as sinks, every gated flop arrives a
       gate and its subtree late (about 50 ps at SS behind ICGx1 into eight flops, 100 to 150 ps behind a buffered
       subtree): an ungated slot evaluator register into a gated compactor row fails hold by that width at FF,
       and gated read words into the walker's step lose the same from setup.
     - medium
     - The tree is built through every gate and balances the gated flops' insertion delay with the ungated ones';
       a gate's clock pin is never a sink.
     - ``make clock-report`` on ``route_09``: latency and skew of gated and ungated registers apart at SS, TT and
       FF, and the hold-buffer area against 1.0's (``runs/route_09.rst``); hold at FF in ``signoff_06``.
   * - C2
     - With ``rst_n`` low in every gate's enable, the port's half-period budget (470.5 ps) less the gate's early
       clock and its enable setup leaves about 250 to 330 ps to cross up to 340 um of die to every gate.
     - medium
     - The reset term is the reset-pipeline register (or the unit's registered clear behind it) that already
       drives the group's synchronous reset.
     - the clock-gating checks in the sign-off timing at SS (``signoff_06``), ``+test=resets`` at five seeds and
       the four-state reset check (``make reset-check``), which need every reset value to arrive through a gate
   * - C3
     - 1.0's core was (14,200 + 14,500) / 0.53, about 54,150 um2. Without 15,000 to 17,000 enable multiplexers
       the gated netlist would start at about 49 to 51% in 1.0's die, and the layout check's 53% would fail.
     - medium
     - 1.1 sizes a new outline by 1.0's rule from the gated netlist (``scripts/outline.py``): die 339.12 x 153.36
       um, 2.211:1, 53.2% at the start, and fixes it again.
     - ``make check-layout`` on the new constants, and the lock's die area and aspect goals in ``signoff_06``
   * - C4
     - Removing about 16% of the cells raises the SLVT share by the ratio of the counts, from 1.9% to about 2.3%.
     - low
     - None; the plan states 1.0's share.
     - ``make cell-mix`` in ``make signoff``

Release 1.2's counter clear, made as an engineering change on 1.1's routed block, was reviewed the same way, from
the requirements and the plan's section Counter clear. Its findings are E1 to E4. The make targets that they name
(``eco-equiv``, ``eco-clock-report`` and the rest) belong to the change's procedure, which stays at commit ``79824a4``;
from release 1.3 on the clear is part of the RTL and is covered by the block's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - ``LEVEL_PAIRS`` = 0x0030_0A10, the lane idle, ``CTRL`` = 0x5 written. A segment behind a clock gate whose
       enable is load OR reset sees no enable at the clear's edge and keeps its value, while the read views take
       zero, so reads return 0x0030_0000, 0x0030_0A00 and 0x0030_0A10 again.
     - high
     - The clear joins the counters' own branch of the synchronous reset (``clear_q | counter_clear_q``), so it
       reaches every counter flop by the path that ``rst_n`` takes. The other registers on ``clear_q`` move to a
       branch of their own. In 1.1 no counter flop is behind a gate, and the branch would reach one through its
       enable all the same.
     - ``+test=counter_clear``: reads in every ``clk_cfg`` cycle around clears with every segment and carry
       non-zero, on the patched RTL and on the change's final netlist (gate simulation in ``signoff_10``); the
       planted fault ``counter_clear_segment`` (a middle segment that keeps its count) is caught by it.
   * - E2
     - About 259 flops must be zeroed in one cycle. A gate in front of each adds at least 259 cells against the
       target of 150, and widening each flop's reset gate removes 259 against the target of 20.
     - medium
     - The same as E1: one AND gate at the root of the 1.1 reset tree, which becomes the counters' branch. The
       change adds 20 cells (two of them buffers from its repair round) and removes none.
     - the ``[frozen]`` figures ``cells_added`` (20) and ``cells_removed`` (0) and their goals in the change's
       sign-off (runs eco_01 and eco_02)
   * - E3
     - With the counters on ``clk_cfg``, a one-cycle ``clk`` pulse that ends on an odd ``clk`` edge is never seen,
       so such a part keeps counting while the step registers drop beats.
     - medium
     - The plan and the specification state that the counters, their steps, carries and read views run on
       ``clk``, as the 1.1 RTL has them, and only the bus side and configuration registers on ``clk_cfg``.
     - ``+test=counter_clear``, which writes the clear in both phases of ``clk_cfg`` against ``cfg_phase`` and
       beats at every offset around it
   * - E4
     - Legalized next to its loads, a new flop finds ``clk_cfg`` and gated leaves nearest. On a ``clk_cfg`` leaf
       the pulse lasts two ``clk`` cycles, and on a gated leaf it changes only when the gate opens.
     - low
     - The clear register takes the ungated ``clk`` leaf of ``clear_q``, and the change's script stops unless that
       leaf traces back to the ``clk`` port through repeaters alone. The capture register must sample the bus on
       ``clk_cfg`` and takes the leaf of ``soft_reset_write_q``, the register beside it.
     - the clock comparison of the equivalence checks (``make eco-equiv``, sign-off ``equiv`` and ``rtl``) and
       the clock report of the changed block (``make eco-clock-report``)

The 1.2 GHz grade (release 1.3) was reviewed the same way, from the requirements, the whole plan and the measured
figures of the 1.1 and 1.2 block, by one review that hunted all three kinds of failure. Its findings are G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Beat A is on ``m_value_tdata`` from cycle 1, ``tready`` is 0 in cycle 0 and 1 in cycles 1 and 2. A register
       that loads on last cycle's ready keeps A at the end of cycle 1 and shows it again in cycle 2, so A is taken
       twice. With ``tready`` 1 then 0 it loads B over an A that was never taken.
     - high
     - Each output is a two-entry queue whose entries drive the pins through a 2:1 multiplexer, with the select
       and the count in registers. ``tready`` loads only those registers, the entries load from the packer under
       registered write state, and the stall to the packer comes from the count with no further stage. The
       select tree, the multiplexer and the pin wire must fit in 445 ps.
     - ``+test=random``, seeds 1 and 2, with random ``tready`` on both outputs, on the RTL and the netlists, and
       the output ports in the sign-off timing at SS
   * - G2
     - The plan let channels widen but kept 1.1's macro places, while a channel is the gap between the two macros
       of a pair. 1.1 already has 162 tracks of global-route overflow around the last offset tiles at 60.2%, and
       the grade's area goal is 62.2% of the same core.
     - medium
     - Macros may move inside the fixed die. The LEF's outline, pins and supply pins stay equal to 1.1's.
     - the view check's comparison of the LEF with 1.1's, and the global-route overflow in every routed run
       record
   * - G3
     - At placement at 941 ps the walker paths had +24.8 ps over 24 levels and +42.4 ps over 23, so about -83 and
       -66 ps at 833, beyond the 5% line of -42 ps. A compare prepared only in some states keeps the in-cycle
       32-bit compare in the netlist, which static timing reports in every state, and a second cycle in the other
       states would move the cost model that the testbench checks.
     - medium
     - The readers already hand the walker registered last-child and last-chunk flags per depth, prepared when
       they read the offsets in every state, so no 32-bit compare lies in the step loop. The 76 and 67 ps that
       place_06 measured at 833 ps came from an 11-bit child-count subtract ahead of the setup queue, the close's
       multiplexer and a subtract ahead of the leaf reader, and a ready that crossed the die and came back; each
       is now registered or local (levelgen plan, section Speed grade at 1.2 GHz). SLVT is not the fix.
     - the placed timing report at 833 ps by path class (``runs/place_07.rst``), the placed block of route_21
       (WNS +32.8 ps at SS, at list reader 0's held length, every path met), and the workload run's
       ``model_cycles_pct`` (at most 105)
   * - G4
     - The grade's budget table took the macro clock 50 ps early, as the first plan did, while 1.1's tap gives
       21 ps at SS and about 15 ps at FF, so the read side has 549 ps, not 578.
     - medium
     - The budgets use the measured lead, and the clock report gives the lead of each macro. The hold-buffer
       target of 1.5% stands, since 1.0 reached 1.01% with the same tap method.
     - ``make clock-report`` (lead per macro) and ``make cell-mix`` (hold-buffer area)
   * - G5
     - Two core cycles at 833 ps take 1,666 ps against a 531.25 MHz controller's 1,882 ps, so a ``cfg_phase`` in
       step with that clock slips 216 ps a cycle and the 940 ps AXI4-Lite budget loses its reference.
     - low
     - In the grade the chip's register bus and clock controller run at core / 2, 600 MHz, with ``cfg_phase`` in
       step with it. The plan and the integration notes say so, and 531.25 MHz stays with releases 1.2 and
       earlier.
     - the locked limits (``clk_cfg`` at 1.666 ns) and levelgen integration, section Clocks and resets

The reviews also worked through the level values and depth-first order at D = 1, 2 and 4, free pops, the window
capacities at the largest batch, the handover between batches, the walker step's timing, the port timing at the pins,
the BIST cycle count, the scan chain length, the macro area and core size, the south pin count and pitch, and the
locked clocks, uncertainties, port budgets and modes. They found no fault there.

Review of the batch close (release 1.3)
---------------------------------------

The batch close of release 1.3 was reviewed from the requirements, levelgen plan, section Look-ahead readers, and
levelgen interface, section Rate. Each failing case was sent twelve times back to back in a scratch copy of the rate
test on the merged RTL, and the figures are its cycles a batch, measured as the rate test measures them.

.. list-table::
   :header-rows: 1
   :widths: 6 78 16

   * - Id
     - Finding
     - Severity
   * - B1
     - At D = 1 with a nullable leaf, a batch whose last list is null or empty loses two cycles at every batch
       boundary (18 cycles against the model's 16).
     - medium
   * - B2
     - With a nullable leaf, a batch whose last leaf chunk spans two validity words loses two cycles at every
       boundary (35 cycles against 33).
     - low
   * - B3
     - A short batch with more beats than model cycles runs at the ingest port's beat rate, far above 105% of the
       model.
     - medium

**B1.** Take D = 1 with the list and the leaf nullable, and batches of 15 lists of 8 leaves followed by a null list
(model 16). The last leaf range is list 14's, and it carries no close, because the reader learns that the batch ends
only when it reads list 15. The close then reaches the leaf feed and the leaf validity window alone. The window
spends a cycle on it and reads word 0 of the next segment only after it, which is the cost that the change removed
for every other batch. Twelve such batches take 18.00 cycles a batch, 112.5% of the model. An empty last list, a
null one over 8 leaves, and an empty last list with only the leaf nullable all give 18.00 as well. With nothing
nullable the empty-last batch runs at 16.00, and at D = 2 a null last inner list runs at the model's 18. Note that
the plan's rule that an offset window sends a close alone only for a batch with no range at its depth does not hold
here either, since the close goes alone below every null or empty last list. Fix: a bitmap window keeps the last word of the newest range that it has queued for the open batch. When a
close that comes alone reaches its arriving register and every range of the batch ends in the current word, or the
batch has none, the window reads word 0 of the next segment at once, and at the latest in the cycle that takes the
close. The close may leave the queue while that read is in flight, and the word goes straight into the current-word
register. All four batches above then run at 16.00 cycles, and the D = 2 batch whose last row is null at 18.00.

Covered by: the rate test's groups ``15x8 then null``, ``then empty``, ``then null over 8``, the leaf-only
``15x8 then empty`` and ``D2/nn/n 8x8, 7x8 then null`` (``+test=rate``, ``runs/rate_01.rst``).

**B2.** Take D = 1 with only the leaf nullable, and batches of one list of 6 leaves followed by 32 lists of 8
(model 33). The last list holds leaves 254 to 261, so its one chunk is served from both word registers (words 0
and 1). The batch's last range ends in the next word, never in the current one, so the early read does not start and
word 0 of the next segment is read after the close. Twelve such batches take 35.00 cycles a batch (106.1%), where 32
aligned lists of 8 take 32.00. The loss stays at two cycles, so it breaks the 105% bound only below 40 model cycles,
and a straddle at D = 1 needs at least 33 (one list of 6 and 64 of 8 run at 67.00, 103.1% of 65). With nothing
nullable the same batch runs at 33.00. Fix: the leaf validity window reads word 0 of the next segment one cycle before the last chunk when the batch's
last range ends in the next word, and loads it into the current-word register if the close comes in the cycle that
it arrives. Otherwise the word is dropped and the next batch reads it as before, so a wrong guess costs at most one
write cycle a batch. The list-level windows have 1-bit chunks, which never span two words. Both batches above then
run at 33.00 cycles.

Covered by: the rate test's groups ``D1/-/n 6 then 32x8`` and ``D1/n/n 6 then 32x8`` (``+test=rate``).

**B3.** Take D = 1 with the list and the leaf nullable, and batches of 4 lists of 8 leaves (model 4). Each batch has
6 beats: the header, one offset beat, a validity beat for each level and two value beats. The ingest port takes at
most one beat a cycle, so a long stream of these batches needs at least 6 cycles a batch, 150% of the model. Twelve
back to back took 5.0 to 5.1 cycles a batch in two runs (125 to 127%), because the port's buffer had taken beats
ahead of the first batch's end. At D = 4 with every level nullable, one row with one list at each depth and 8
leaves is 11 beats for 4 model cycles. A batch with no rows has a model count of 0 and still takes two beats and a
``tlast`` beat on each output.
The rate test's case generator already refuses a group with more beats than model cycles, but the interface states
the bound at every depth and nullability. Fix: levelgen interface, section Rate, bounds back-to-back batches by the
beat count as well as the model's count, and by at least 5 cycles a batch with two cycles more than those counts,
since the stager sizes and queues one header before it decodes the next. The rate test holds its groups to 105% of
the largest of the model's count, the beat count and twice the value beats.

Covered by: the rate test's group ``D1/n/n 4 rows of 8`` (6 beats for 4 model cycles, 5.18 cycles a batch).

The review found no fault for a null last inner list at D = 2, or for an empty last list and a straddling last chunk
with nothing nullable. Soft resets and error halts in the cycle of a close, schema and depth changes between
back-to-back batches, and a next segment that wraps a window's ring were not worked through.

Review of the compactor's early read (release 1.3)
--------------------------------------------------

The value compactor's early read (``759772e``) was reviewed from levelgen plan, section Value path, the interface and
the change, with scratch simulations of 18 random sets of 150 batches in six orders, with ingest gaps and random
``tready``, and of shapes chosen to make early reads common. The review found the change sound: no early read touched
a row that was unwritten or already released, at batch boundaries and at the ring's wrap included, ``a_low_ready``
and the age assertions held, and a clear right after an early read left no trace. It found one older fault, which
the change neither causes nor mends.

.. list-table::
   :header-rows: 1
   :widths: 6 78 16

   * - Id
     - Finding
     - Severity
   * - V1
     - A leaf group queued two laps of the value window's ring ahead of the release pointer is taken as written and
       reads another batch's row, so wrong values leave the value port.
     - high

**V1.** The compactor numbered value-window rows with 8 bits, two laps of the 128-row ring, and decided that a
group's rows were written by measuring them from the release pointer. Take D = 1 with the list nullable and three
batches back to back, repeated: Y with 126 lists of 8 values and a null list over its last 16 leaves, Z with one
null list over all 1,024 leaves, and A with a null list over 1,015 leaves and a list of 9 values in rows 126 and 127.
With random ``tready`` on the value port, Y's rows are still held when the walker has skipped Z and A's last list
comes to the queue 256 rows ahead of the release pointer, before its rows are written. The test saw those rows as
written, and A's first values came out as Y's values under its null list (batch 80 of 180 in one run). The release
1.3 RTL before the early read (``6b4a1ee``) failed the same way, and with ``tready`` held high the same batches
passed.
No assertion saw it, since ``a_written`` used the same 8-bit arithmetic. Fix: value-window row numbers carry 9 bits
in the walker, the step and group addresses, the group queue, the release target and both ring pointers. A row in
flight is at most 270 rows ahead of the release pointer (levelgen plan, section Value path), which 9 bits tell
apart. The assertion ``a_row_span`` checks that span in 32 bits against 272, from the walker's count of rows given
out and the compactor's count of rows released. A scratch review of the change worked the bound through the stager's
entries and every unit's clear, and ran stress sets of lap-sized, deep, small and malformed batches in six orders
with eight patterns of value ``tready``, soft resets and random start states. The span reached 270 rows and never
more, the assertion held, and every value came from a present leaf in order.

Covered by: the bench's ``value_lap`` test, which sends the three batches with value ``tready`` 1 in one cycle of
every five and then at random with a probability of 0.2 a cycle (``+test=directed,ring_wrap,value_lap``).

Deviations
----------

Back-to-back batches run within 105% of the requirement's cost, or of their beat count or twice their value beats
where that is larger, in the serial, interleaved, value first, scattered and packed orders (``+test=rate``,
``runs/rate_02.rst``, ``runs/rate_03.rst``). Most groups run at the cost exactly, and the densest, 128 lists of 8
with offset beats two beats apart, at 103.9%. The mixed workload runs at 100.4% of the cost.
The costs below remain outside the rule, and the interface states each of them.

.. list-table::
   :header-rows: 1

   * - Case
     - Cost
     - Cause
   * - A batch after the block has been idle
     - its start-up, from the accepted header to the first level beat, as levelgen interface, section Rate gives it
     - each depth's reader needs its first offsets before the walk can begin
   * - Null lists that skip more child lists at one depth than about four times the batch's model cycles
     - the batch runs at that depth's offset write rate, 16 offsets in 4 cycles; 139% of the model in a chain of
       null lists at D = 4 with live ingest
     - each 256 x 64 offset macro writes two offsets a cycle, and skipped offsets must still be written

The walker's step also differs from the plan in where the 32-bit compare sits. The readers compare each list's offsets
when they read them and hand the walker last-child and last-chunk flags, so the step itself is a choice among four
queue heads and a 4-bit priority pop.
