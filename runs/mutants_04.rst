mutants_04: the mutant check on the grade's RTL
===============================================

The mutant draw follows the RTL, so the grade's changes gave a new one. ``signoff run signoff/levelgen.toml --only
lock,design,bench,mutants,coverage,faults`` ran twice: on the merged RTL of the ingest, output and walker changes
(commit ``3797925``; the stream queue's change was made while that run went on, so which of the two forms it read is not known) and on that RTL with the kind register's candidates, the walker's
ready copies and the clock gates split by tile (the RTL of commit ``3eff0e4``). Both gave::

    FAIL  mutants      1 of 2 items passed
      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The control logic's 20 of 20 were caught. The testbench is held at release 1.2's, so no test can be added in this
release, and the shortfall stands in ``signoff/pending`` with its figure.

Survivors
---------

Four are the mutations that every draw since release 1.0 has kept, with their reasons in ``runs/mutants_01.rst`` and
``runs/mutants_02.rst``.

========= ======================================================================= ===================
survivor  mutation                                                                earlier record
========= ======================================================================= ===================
13        the BIST command ends two cycles early (``drain_count_q > 3'd2`` at 0)  mutants_01, 12
14        ``datapath_idle`` resets to 0                                           mutants_02, 14
16        bit 0 of ``fill`` at 0 in the compare with 129                          mutants_02, 15
28        bit 1 of ``current_tag + 1`` at 1 in ``u_bitmap_window_3``              mutants_02, 25
========= ======================================================================= ===================

Survivor 3 is new. It sits in the stager's ranking of the candidates for a slice's broadcast register, which the
grade's ingest change prepares a cycle ahead (``beaten_next``). Two candidates rank the same when both windows are
ready, or when neither is and both are of the same speed class. The mutant drops the speed class from the second
case, so that among candidates whose windows are all busy an older beat of a slow window can rank as high as a
younger beat of a fast one, and each can be taken to beat the other. That decides only which waiting beat is
offered first, and a beat whose window is busy waits in any case. The content and order of every stream stay as
specified, and every run of the testbench passed with the mutant in. We did not compare its cycle counts with the
RTL's, nor prove that the mutant can never cost a cycle, and a test that would catch it
needs ingest traffic that holds two windows of different speed busy while beats for both wait, which the locked
testbench does not make. It stays listed as a weakness of the testbench.
