mutants_05: the mutant check on the batch-close RTL
==================================================

The mutant check ran in CI's sign-off run (``--only lock,design,bench,mutants,coverage``) on a clean checkout of
``563930e``, which holds the batch-close RTL of ``a0d8143`` and ``954a5ee`` and the rate test's new groups. The
draw changed with the RTL, and the score now meets both bars::

    FAIL  mutants      2 of 3 items passed
      fail pending/all: nothing fails under the pending row levelgen:mutants:all: remove the row

That is 26 of 30 caught (86.7%, bar 85%) and 19 of 20 in control logic (95%, bar 70%), with 19 mutants set aside
by the command's rule (idle RAM pins, unused reads, word order or scan mode) and redrawn. The pending row of the
mutant score was removed in ``3eea87f``, and the same CI run on a clean checkout of ``01ceda8`` then gave::

    PASS  mutants      2 of 2 items passed, 753 s

The whole sign-off signoff_14, which had read the pending list before the row was removed, drew the same mutants
with the same survivors and failed only on the row.

Survivors
---------

Survivors 3, 13, 14 and 16 are those of ``runs/mutants_04.rst`` and its earlier records, with their reasons there.
Survivor 106 is new and lies in control logic: the offset window's spare word flag is not cleared when the closed
batch's last list has taken its words (``spare_word <= 1'b0`` inverted, ``u_offset_window_2``). The window then
always reads one word further ahead, which the function allows, so every stream stays as specified and every run
passed with it. Its only effect is on rate: each extra read takes a cycle from the stager's writes, which was seen
to cost a D = 4 batch whose ingest bounds its rate about four cycles in a scratch trial of the change. No rate group
is bounded tightly enough by ingest to show it, and no better test was written in this round; it stays a weakness
of the testbench.
