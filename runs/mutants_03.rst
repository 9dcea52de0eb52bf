mutants_03: the mutant check on the gated RTL
=============================================

The mutant draw follows the RTL, so the clock gating of release 1.1 gave a new draw. The first run on the gated RTL
(``signoff run signoff/levelgen.toml --only lock,design,bench,coverage,mutants`` at commit ``a391618`` with every
unit gated) failed the check with 24 of 30 caught (80%, at least 85% needed). Its notes said why no survivor had
been tried for equivalence or set aside::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The stream queue's ring and the value window's staging were written entry by entry under clock gates of their own,
so synthesis of the RTL for the prover made them memories with write ports on several clocks, and 17 of them stayed
unmapped. Each entry is now a register in its own generate block, joined onto the array by an assignment, and no
memory remains after mapping. The bench and its figures did not change.

Run again with only the mutants (``--only mutants``), the check passed::

    PASS  mutants      2 of 2 items passed, 617 s
      all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
      control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
      note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused
        reads or order of words, or scan mode

Mutant 9 of the new draw held a clock gate's test enable at 0, which shows only in shift and is set aside by the
command's rule once the prover can read the design.

Survivors
---------

The four survivors are the mutations that earlier draws kept, with their reasons in ``runs/mutants_01.rst`` and
``runs/mutants_02.rst``. None of them touches a gated register, and no new test was added for them.

========= ======================================================================= ===================
survivor  mutation                                                                earlier record
========= ======================================================================= ===================
13        the BIST command ends two cycles early (``drain_count_q > 3'd2`` at 0)  mutants_01, 12
15        ``datapath_idle`` resets to 0                                           mutants_02, 14
17        bit 0 of ``fill`` at 0 in the compare with 129                          mutants_02, 15
26        bit 1 of ``current_tag + 1`` at 1 in ``u_bitmap_window_3``              mutants_02, 25
========= ======================================================================= ===================
