levelgen verification
=====================

We check levelgen at its ports only, against the reference model and against the rules of levelgen interface.
The testbench (``tb/levelgen_tb.sv``) sends row batches on the ingest port, plays the page encoder on both outputs
and software on the register port, and compares every level pair and every value with what the model gives for that
batch. The model (``model/levelgen_model.py``) walks the Arrow arrays of a batch as the interface describes, and a
second walk over the nested lists checks it. ``tests/gen_cases.py`` writes the cases from the model into
``tests/cases``, and the testbench reads nothing else, so a case changes only through the generator.

Testbench
---------

Each case set holds the beats of its batches, the expected pairs and values, and a table with a row for each batch.
The row gives the batch's schema, its model cycles and, for a malformed batch, the ``ERROR`` bits that it must set.
The driver writes ``SCHEMA`` before a batch whose schema differs from the one before it and then offers the batch's
beats, back to back or with random gaps.

The scoreboard keeps the batches whose header was taken, in order. Each output batch must be the next of them,
whole, with every pair and value equal to the model's. A soft reset or an error may cut or drop a batch, as the
interface allows, so a batch that was inside the block from the soft reset's write until its response (or when an
error halted the block) may come out as a prefix of itself or not at all. Every batch taken after that response must
come out whole. Beside the scoreboard, the testbench checks the following in every run.

* An offered beat stays unchanged until it is taken, on both outputs.
* ``tkeep`` is filled from the first lane, and the lanes outside it are zero.
* No ready or valid is high from the second edge of ``rst_n`` low on, and no register port output from the first
  ``clk_cfg`` edge after that.
* ``irq`` stays low unless an error is expected.
* The counters ``BATCHES_IN``, ``BATCHES_OUT``, ``LEVEL_PAIRS`` and ``VALUES_OUT`` read what was taken, and both
  outputs end the same number of batches.

The block's own assertions run in every run, the value-age assertion among them. They are switched on when the
first reset ends, because from a random start state they can fail before the reset has acted.

``+test`` names one test or several separated by commas, which then run in turn in one simulation, each from its
own reset. A run may hold at most twelve entries in the sign-off command, so related tests share a run. ``+seed``
sets the random ready and gap patterns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - What it checks
     - Covers
   * - ``+test=directed,ring_wrap,value_lap``
     - Every nullable combination at D = 1 to 4, null lists over non-empty ranges at each depth, empty and
       single-element lists, long lists at unaligned starts, sparse values, the largest batches, offsets near
       2\ :sup:`31`, split rows, schema changes between back-to-back batches, batches whose last list starts the
       second validity word right after a null list (each sent twice back to back at D = 1 and 2, with a list
       ending on bit 256 as the control, then random ones back to back in the serial, interleaved, reverse and
       shuffled orders), the walker's cycles of every batch, then the value ring wrap under a stall and value rows
       two laps of the ring ahead of the release pointer (below)
     - R5, R8, R12, R13, the cost model, the value stall at the ring wrap, the value-row span
   * - ``+test=random +seed=1``, ``+seed=2``
     - 160 random batches each, in the serial, interleaved, reverse and shuffled orders, ingest gaps, random
       ``tready`` on both outputs with single-cycle drops and stalls of up to 25 cycles
     - R1, R2
   * - ``+test=phase,empty,malformed,rate,counter_clear``
     - ``cfg_phase`` from power-up on the other parity and ``rst_n`` released on either parity with every register
       checked, batches of no rows and of no value between normal ones, every row of the error table followed by a
       soft reset and a good batch, and back-to-back batches held to 105% of the model's cycles, or of the
       batch's beats where it has more, from the end of each group's first batch. The groups are batches of null
       lists sent four times and short batches of one-cycle lists at D = 1, 2 and 4, with and without nullable
       levels, sent twelve times. Among the short ones are batches that end in a null or empty list, batches whose
       last list of 8 leaves straddles two value words, and batches of 4 lists with 6 beats. Every group that can
       keep its value beats two apart across batches comes again from an idle block with twice the batches, once
       with a value beat right after the header and then in every second beat, and once with the other beats put
       at random into the gaps between value beats. Groups with at least five offset beats at one depth come a third
       time with the other beats in segment order, one in each gap, so their offset beats are two beats apart.
       Last come lists of 7 or 8 leaves, an empty list, a null list or a null list over 4 leaves, and 29 leaves,
       eight times in a batch at D = 1 and in one row at D = 2, and D = 2 rows of one list alternating 7 and 29
       leaves, so that each list of 29 starts at an odd lane after a walker step without a group. Each comes twelve
       times in the serial and in the interleaved order, held to the model's cycles.
     - R6, R9, R12, R16, the errors, ``first_repetition`` above D, the rate back to back
   * - ``+test=resets``, seeds 1, 3, 4, 13 and 15
     - The resets, listed in the next section
     - R7, R14, the reset requirements
   * - ``+test=bist``
     - BIST refused while enabled or not idle, a run with a soft reset written during it, its cycle count
     - BIST through the register port
   * - ``+test=bist_fault ...``
     - A stuck bit and a late bit in two macros, each reported in ``BIST_FAIL``
     - BIST pass and fail per macro
   * - ``+test=workload``
     - Back-to-back long lists, single-element lists and nested batches, ``inner_rate`` and ``model_cycles_pct``
     - R3, R4, R15, the rate

Seeds 3, 4, 13 and 15 of the resets test failed before the fix of the ingest port, and each stays a run of its own.
The resets test runs its older checks first, so those seeds still meet the traffic on which they failed.

Resets
------

The requirements ask for each reset alone in mid-traffic, an access on every port in the first cycle after each
reset ends, each reset at its minimum length alone and together, a random start state, and a reset in each cycle of
a transfer between ``clk`` and ``clk_cfg``. The interface gives ``rst_n`` a minimum of 8 cycles of ``clk``, and every
``rst_n`` in the testbench is exactly 8 cycles long. The soft reset is at its shortest on an idle block, where all
three ports are done at once.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Requirement
     - Test
     - Run
   * - ``rst_n`` alone in mid-traffic
     - Three times with batches in flight and random ``tready``, the next header offered from the first cycle after
       ``rst_n`` rises, then the registers, counters and traffic checked
     - ``resets``, all seeds
   * - soft reset alone in mid-traffic
     - Sixteen times at different points of the traffic, four of them 0 to 3 register cycles after another write
       has crossed into the core, with the outputs' held beats, the closing beats and the discarded ingest batch
       checked
     - ``resets``, all seeds
   * - access on every port in the first cycle after ``rst_n`` ends
     - Four rounds in mid-traffic, released on either ``clk_cfg`` parity. A register write (``IRQ_ENABLE``, or
       ``CTRL`` with the soft reset and enable) and a read (``ID`` or ``SCHEMA``) are offered from the first cycle
       after ``rst_n`` rises and held until taken. In two rounds the next header is offered from that cycle too, and
       both outputs are ready throughout.
     - ``resets``, all seeds
   * - access on every port in the first cycle after the soft reset ends
     - The shortest soft reset below, with the header, a ``STATUS`` read and an ``IRQ_ENABLE`` write started 0 to 15
       cycles after the soft reset's write is taken, which spans the reset and its end, and both outputs ready
     - ``resets``, all seeds
   * - soft reset at its shortest
     - Sixteen soft resets on an idle block. The first header that the soft reset holds must wait at least 4 cycles,
       and every header taken after the write's response must come out whole.
     - ``resets``, all seeds
   * - soft reset overlapped by ``rst_n``
     - ``rst_n`` starting 0 to 23 cycles after the soft reset's write is offered, over the write's crossing, the
       soft reset and its completion, on an idle block and in mid-traffic in turn, and four more rounds in
       mid-traffic 0 to 3 cycles after the write's response
     - ``resets``, all seeds
   * - ``rst_n`` in each cycle of a register write crossing
     - ``rst_n`` starting 0 to 15 cycles after a ``SCHEMA`` write or a ``CTRL`` write is offered, over the
       handshake, the response and the crossing into the core, then ``SCHEMA``, ``CTRL`` and ``IRQ_ENABLE`` must
       read their reset values and a batch must go through
     - ``resets``, all seeds
   * - ``rst_n`` in each cycle of a register read crossing
     - ``rst_n`` starting 0 to 13 cycles after a ``STATUS`` or a ``BATCHES_IN`` read is offered, then the port must
       answer again with the reset values and a batch must go through
     - ``resets``, all seeds
   * - the soft-reset bit crossing
     - Covered by the overlapped soft reset above, whose ``rst_n`` sweeps the request's crossing into the core and
       the completion's crossing back to ``CTRL.soft_reset``
     - ``resets``, all seeds
   * - random start state
     - Every run from four random start states, in which the simulator draws every register and every SRAM word
       of the block from the seed (``make random-start``)
     - all runs
   * - no unknown control output after reset
     - Four-state simulation from an unknown state, every control output known in each of the 64 cycles after an
       8-cycle ``rst_n`` (``make reset-check``, ``tb/reset_check_tb.sv``)
     - reset check

A header taken within a few cycles of the soft reset's write, before the datapath has gone into reset, is dropped
by the soft reset. On an idle block such a header was taken 2 cycles after the write was taken. The interface lets
a batch accepted before a soft reset come out not at all, and the testbench allows it up to the write's response.
A header offered 2 cycles after the write was held 6 cycles and taken 9 cycles after the write.

Value ring wrap under a stall
-----------------------------

The value window is a ring of 128 rows of 8 values, and a leaf group that starts at lane 1 to 7 of row 127 ends in
row 0. At an odd lane one macro needs both rows, 127 and 0, for the group. The ``ring`` cases take the ring across
that point 60 times in 120 back-to-back D = 1 batches, and the testbench stalls the value port around each crossing
while the scoreboard checks every value as usual.

Every batch holds a multiple of 16 leaves, so its values fill whole value beats and the ring's row of a leaf is its
count of leaf slots since the reset, divided by 8, modulo 128. Each crossing batch has, in ring order, random lists,
twelve full rows of values, a null list over the lanes of row 127 before the start lane, 0 to 3 empty lists, and the
crossing list, whose first or second group spans rows 127 and 0. The group's values in both rows are present, and
the rest of the list is dense or sparse. The crossing falls near the start, in the middle or near the end of its
batch.

The stall holds ``m_value_tready`` low for 2, 4, 7 or 12 cycles. It starts a chosen number of cycles (0 to 11 at
the odd lanes, 2, 5 or 8 at the even lanes) after the beat with the first full row's values is taken, plus a cycle
for each empty list, so that it keeps its place relative to the crossing group. A probe in the value compactor,
outside the testbench, placed these stalls from 10 cycles before to 3 cycles after the cycle in which the crossing
group would have read the window without the stall, which is 7 cycles before to 6 cycles after the group enters the
compactor's queue. Each odd lane has stalls starting before, at and after that read, and in 11 of the 48 the
compactor's pipeline was already stalled when the group entered the queue.

Value rows two laps ahead
-------------------------

The ``lap`` cases hold four triples of D = 1 batches with the list nullable, each sent in the serial order one beat
a cycle. Y has 126 lists of 8 values and a null list over its last 16 leaves, Z is one null list over all 1,024
leaves, and A is a null list over 1,015 leaves and a list of the last 9, which lie in A's value rows 126 and 127.
Every leaf value carries its batch, triple and leaf index, so a value from the wrong batch shows where it came
from. With ``m_value_tready`` held low, the walker skips Z and A's first list while Y's rows wait at the port, and
A's last group reaches the compactor about two laps of the 128-row ring ahead of the release pointer. The
``value_lap`` test sends the triples with ``m_value_tready`` 1 in one cycle of every five and, after a reset, with it
1 at random with a probability of 0.2 a cycle, seeded from ``+seed``. The level port is always ready.

On the RTL before the value rows got 9 bits (``ac68324``), every A batch failed in both parts, its values coming out
as Z's hidden leaves 1,015 to 1,023 or, at random ``tready``, as Y's. With ``tready`` 1 in every cycle or every
third cycle the same triples passed. The compactor's ``a_row_span`` assertion checks the span that the 9-bit row
numbers rely on. The lap cases reach 270 rows of the 272 that it allows, which a scratch copy with the bound set to
269 showed by failing.

Mutant 99 of the sign-off's mutant check leaves the compactor's ``last_row`` at its power-up value. In the RTL of the
sign-off run on ``route_03`` that register feeds only ``low_ready``, and a ``low_ready`` computed during a stall is
always cleared in the stall's last cycle, since the skid register empties only in a cycle that the port counts. The
mutant is therefore equivalent there. A probe found ``low_ready`` clear in every tick after a stall of every run,
and a copy of that RTL with the mutant passed every run, ``ring_wrap`` included. Now that the compactor rereads the
last tick's rows in every stall cycle, ``last_row`` sets the rows read during a stall. A copy of the current RTL with
the mutant, started from all ones or from zeros, fails 9 of the 12 runs, ``directed,ring_wrap`` among them, and
passes only ``bist``, ``bist_fault`` and ``workload``.

Release 1.1
-----------

Release 1.1 gates the clocks of the registers that hold their value. The testbench of release 1.0 is held fixed for
it: ``tb/`` equals the locked copy, and the gated design must give every run with 1.0's figures, which it does
(6,627 cycles in ``workload``, 7.835 pairs a cycle, 100.8% of the cost model, 5,131 BIST cycles with all 17 macros
passing). The only new file beside it is ``tb/models/ICGx4_ASAP7_75t_R.sv``, the model of the x4 clock gate, written
like the locked model of the x1 gate. The sign-off command takes the kit's own models of both.

With the level output beat behind its clock gate, the reset check's planted case changed. A copy of the RTL without
the reset of ``m_level_tkeep`` now passes it, since ``tkeep`` is known within the check's 64 cycles. A copy without
the reset of ``m_level_tvalid`` leaves ``tvalid`` unknown from the first cycle after release, and
``tests/test_reset_check.py`` now plants that one.

The value count of the register port (``VALUES_OUT``) now takes the first empty lane of an accepted value beat
instead of a population count of its lanes, and an assertion holds every accepted beat's lanes to the interface's
rule that they fill from lane 0. The offset window's checks are concurrent assertions that are off while either
reset is asserted.

Release 1.2
-----------

Release 1.2's counter clear is an engineering change, so ``tb/`` and ``model/`` stay as in 1.1 and the patch
(``eco/counter_clear.patch``) changes a copy. In the copy the testbench compares ``ID`` with its own constant
0x4C47_0101 from the interface, where 1.1's took the value from the RTL package, and run 4 gains the test
``counter_clear``. The model gains the counters' read rule with its self-checks, the interface's example included.
The bench keeps twelve runs, the sign-off command's limit.

``counter_clear`` records the edge of every accepted beat on the three ports and checks every counter read against
the rule of levelgen interface, section Counters, 33,435 reads in all. It covers the following.

* Clears at every offset from W - 7 to W + 4 against runs of beats on each port, so that each counter sees beats at
  both W + 2 and W + 3, with the write offered in both phases of ``clk_cfg``.
* Reads at every ``clk_cfg`` edge from W - 12 to W + 24, and reads throughout a long pump.
* All three segments of ``LEVEL_PAIRS`` and ``VALUES_OUT`` non-zero at a clear (the pump passes 2\ :sup:`20`), and a
  carry in flight at several clears on every counter. The batch counters reach 0x403 and 0x402, so their upper
  segment stays 0, since 2\ :sup:`20` batches are out of reach of a short run.
* Each new row of the interface's table of collisions: a clear with ``enable`` and with ``soft_reset`` in one write,
  during a soft reset, during a BIST run, in the first ``clk_cfg`` cycle after ``rst_n`` (swept across the end of a
  soft reset, whose last cycle the ports do not show), and a halted block whose ``ERROR``, ``STATUS``, ``irq`` and
  ``tready`` the clear leaves alone. The scoreboard checks every batch in flight across the 51 clears.
* ``CTRL`` bit 2 reading 0, and a write of bit 2 with ``wstrb[0]`` low clearing nothing.

The test takes 151,964 cycles (1.4 s in the four-state simulator, 2.8 s in the sign-off command's Verilator run) and
every other run is as in 1.1, with 1.1's figures. Planted in copies of the patched RTL, a middle segment that keeps
only the ``rst_n`` reset, carries that ignore the clear, an uncleared input stage, a clear one edge late, bit 2
ignored and the old ``ID`` each made it fail. The sign-off's fault ``counter_clear_segment`` plants the first of these
again.

The change's final netlist runs every bench run in the sign-off command's gate simulation (``signoff_10``), and the project runs the
BIST run, the scan flush through every chain and the four-state reset check on it. On a netlist ``scan_out`` shows
each chain's last flop, which holds data without a reset value, so the reset check allows ``scan_out`` alone to stay
unknown there.

Simulators
----------

The sign-off command runs the twelve runs in Verilator. ``make bench`` runs them in the four-state simulator, and
``make random-start`` from random start states with seeds 1 to 4 (``RANDOM_STARTS``). Tools, section Steps, names
the simulator of each. The longest run is the fourth, whose
``counter_clear`` test ends at cycle 185,925; the resets runs end near cycle 38,000 and the others sooner.

Open points
-----------

* The soft reset's minimum of 4 cycles cannot be seen apart at the ports. A sequencer shortened to 1 or 2 cycles
  still held the port 4 cycles, because the drain handshake takes that long, and the traffic after it still passed.
* After a soft reset, the scoreboard takes a batch that comes out as a prefix of a dropped batch for that batch.
  When a dropped batch and the next one both have no values and the next one's pairs are a prefix of the dropped
  one's, every later output is then counted one batch off and the run fails with right data. The ``resets`` test
  uses batches of at least 4 values, which never meet this. It was seen only in a scratch stress run of 600 small
  batches with soft resets at random points.
* The ``first_repetition`` cases need the header check of levelgen interface, section Errors, in the RTL. Without
  it the ``phase,empty,malformed,rate`` run fails at ``first_repetition 3 at D 2``, whose batch goes through.
