mutants_02: second round of surviving mutants
=============================================

The mutant check on the RTL (``signoff run signoff/levelgen.toml --only mutants``) passed with 26 of 30 mutants
caught over all modules and 19 of 20 in control logic, with one more proved equivalent. Mutant 12 is kept as
described in mutants_01. We looked at the other four survivors, 14, 15, 25 and 99, and ran each one as a copy of the RTL
with the mutation in the build folder through all twelve bench runs. Three are kept with the reasons below. Mutant 99
does change the values at the port and still needs a test, because the case we tried did not reach it. The RTL and
the testbench were not changed, and the mutant check was not run again.

================================ =============== ===============
Mutants caught                   before          after
================================ =============== ===============
all modules                      26 of 30 (87%)  26 of 30 (87%)
control logic                    19 of 20        19 of 20
================================ =============== ===============

Survivors kept
--------------

Mutant 14 resets ``datapath_idle`` to 0 instead of 1. The flag feeds only ``STATUS.idle`` and the BIST start check.
Outside a reset, the mutant differs from the RTL only in the first cycle after the core reset is released. In that
cycle the flag loads the AND of the idle flags, which is 1 after a reset. A probe with a copy of the flag beside it
found the two different in exactly one cycle after each release of ``rst_n`` and in no other cycle outside reset. Neither consumer can see
that cycle. The register port's outputs are 0 during reset, ``arready`` rises at the first ``clk_cfg`` edge after
the release at the earliest, and a read or a start write is sampled one ``clk_cfg`` edge after that, two to three
core cycles after the flag has settled. The mutant differs only inside a reset and in a cycle that the register
port cannot sample.

Mutant 15 takes bit 0 of the value window's ``fill`` as 0 in the compare with 129, which makes the compare always
false. The original compare is true only when ``fill`` is 129, and ``fill`` cannot get there. ``ring_full`` is set
exactly when ``fill`` is 128, and no row is written while it is set, so ``fill`` never rises above 128. The mutant
is equivalent. A probe counted the cycles at each fill in all twelve runs. The ring was full (128 rows) for up to
13,320 cycles in a run, and ``fill`` was never above 128::

    PROBE15 cycles at fill 128: 13320, cycles above 128: 0

Mutant 25 sets bit 1 of ``current_tag + 1`` in the test for a usable next word in ``u_bitmap_window_3``, the
validity window of depth 3. The next word is then never usable while the current word is word 0 (or 3, 4 or 7,
which a segment of at most 1,023 bits does not reach). The reader keeps reading the prefetched word again in cycles
that writes would otherwise use, and at the end of word 0 it moves to word 1 one cycle later, through the path for
a chunk that misses the current word. This window takes one bit a chunk, so a chunk never spans two words, and the
bits sent stay the same. The probe applies the mutation to that instance only. Applied to every
``bitmap_window``, it stops the leaf validity window, whose 8-bit chunks do span words, and every run but
``bist_fault`` and ``rate`` failed with batches left in the block. In all twelve runs the test differed in up to 9,238 cycles a run, and the word move was
delayed twice. Levels, values, counters and every batch's cycle count in the ``directed``, ``workload`` and ``rate``
runs were the same as on the RTL. The interface gives the start-up only as about 7 to 30 cycles and holds the rate
to the cost model within 5%, so a test that caught this would check cycles that the interface leaves free. Mutant 26
in mutants_01 was kept for the same reason.

Survivor still open
-------------------

Mutant 99 stops the value compactor from recording ``last_row``, the row that each value window macro read in the
last tick, so the register keeps its power-up value. The sign-off simulator starts it at all ones, so it holds row 127. The
register is used in one case only. The pipeline must be stalled (skid register full, the port holding a beat with
``m_value_tready`` low since the last tick), and a group must enter the empty queue. The compactor then takes the
group's lower row of macro m as already read when the last tick read macro m at that row. With the mutant, a group
that needs rows 127 and 0 of one macro would skip its split read whenever the last tick read any row of that
macro. Its lower row's values would then come from the read register, which holds the other row, and the value stream
would carry wrong values. In every other case the mutant only adds a split tick.

A probe found this case twice in the twelve runs, both in the ``resets`` runs. Both times the real last row equaled
the group's lower row, so the mutant cost one cycle. We tried a directed case with the value port held low except
one cycle in 16 or 24 from the header on, on D = 1 batches of 8-leaf lists, each behind a null list that skips one leaf and
some empty lists. It gave two to four such cases a run, at rows 105 to 119 and never at 127, so the mutant still
passed, and the case was not kept. A test for this mutant has to place that stall where a group crosses from row
127 to row 0 of the ring. It must also keep the old value in mind: a case that depends on all ones fits the
sign-off's draw only.

Note that the RTL's own assertion ``a_low_ready`` fails on this mutant in the simulator. The sign-off draws its
mutants in a netlist without the RTL's assertions, so it does not count there.

Bench
-----

All twelve runs pass on the current RTL, with 7.9 s for the twelve simulations, each under 1 s. Every mutant
copy passes the twelve runs as well, apart from the all-instance variant of mutant 25 noted above. The probes and
the mutant copies are in the build folder only.
