mutants_01: tests for the surviving mutants
===========================================

The mutant check on the RTL (``signoff run signoff/levelgen.toml --only mutants``) caught 26 of 30 mutants over all
modules and 19 of 20 in control logic, which meets both bars but left five survivors. We added tests for the two
that change what the block does at its ports, and kept the other three as survivors, with the reasons below. The
RTL was not changed.

================================ =============== ===============
Mutants caught                   before          after
================================ =============== ===============
all modules                      26 of 30 (87%)  27 of 30 (90%)
control logic                    19 of 20        20 of 20
================================ =============== ===============

::

    PASS  mutants      2 of 2 items passed, 273 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Survivors that now fail a run
-----------------------------

Mutant 106 inverts the test for the last word of a beat in ``u_offset_window_2.second_available``. A re-seek onto
word 7 of an offsets beat then reads the word after it before the stager has written the next beat, so the list
gets a stale end offset. No case had a re-seek there while the next beat was still on its way. The directed set
now has three D = 4 batches (``late offsets beat at 1`` to ``3``) in which a null row skips the first 15 lists of
one depth and the rest of that depth's offsets segment is sent after the values, as the interface allows. The
mutant stops the batch with an offsets error.

Mutant 24 keeps the collar of ``u_offset_window_3.u_even`` from ever reporting a mismatch, and only a fault on that
macro shows it. The SRAM models now take a second, late fault (``+late_macro``, ``+late_bit``, ``+late_after``), in
which the bit reads inverted on every read after the first N reads of the macro. The ``bist_fault`` run keeps its stuck bit on
``u_bitmap_window_2``, puts a late fault on ``u_offset_window_3.u_even`` at read 5,119, and runs BIST twice. A run
reads every word ten times, so only the last read of the second run is wrong, and the test expects that macro to
pass the first run and fail the second. This also checks that the controller compares the last read of a run.

We ran the new ``bist_fault`` run once on a copy of the controller with its drain one cycle short (``DRAIN_CYCLES``
3, in the build folder only). The old run passed on it and the new one failed::

    BIST: BIST_PASS: register 048 reads 0001fbff, expected 0001fbbf under mask ffffffff

Survivors kept
--------------

Mutant 12 ends the BIST command two cycles early, after the last read has been issued. The last read is still
compared, and the only change is that the collars hand the macros back to the datapath in the two cycles before
``BIST_STATUS.done``. A probe in the build folder saw no datapath request to any macro in those cycles in the
``bist`` and ``bist_fault`` runs, and none can come, because the ingest port stays closed until the run has ended
and a run starts only with the datapath idle. It changes a RAM's pins while the RAM is idle.

Mutant 22 inverts the reset of ``select_valid`` in the value compactor, which then stays low outside reset. The
flag is used only in ``compactor_idle``, and there the open batch count already holds the compactor busy whenever
the select register holds a group. A probe in all eleven runs found no cycle with ``select_valid`` set and no open
batch. The mutant differs only inside a reset, where the register port does not answer.

Mutant 26 makes the depth-3 validity reader miss the prefetched next word while it is in the first word of a batch.
Then the move to the next word costs one cycle more, and the reader reads the prefetched word again in cycles that
writes would otherwise use. Levels, values and counters stay the same. On batches of 400 and 600 depth-3 lists the
batch took one cycle more (527 against 526, 780 against 779), and the rate, workload and directed runs gave the
same cycle counts as without it. The interface gives the start-up only as about 30 cycles and holds the rate to
the cost model within 5%, so a test that caught this would check one cycle that the interface leaves free.

Bench
-----

All eleven runs pass on the current RTL, with 1.3 s of simulation in all (1.0 s before). The ``bist_fault`` run
grew from 5,336 to 10,550 cycles and the directed run from 17,884 to 18,936 cycles.
