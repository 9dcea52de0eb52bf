equiv_01 and equiv_02: equivalence left open, then proved
=========================================================

The placed netlist is proved against a reference written from the RTL, with the scan outputs
taken off both and ``scan_en`` and ``test_mode`` held at 0.

The first job (equiv_01) had no reset and took the reference's unknown values as free, and the
RTL moved under it between synthesis and the reference. It gave no answer after 18 minutes:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be rst_n=0

The second (equiv_02) ran on a snapshot with the reset held for 8 cycles, and used up its
budget at 1,496 s. The reference's findings then showed where the difference lay: the queues'
reads past the last entry of memories of 3, 7 and 15 words, which the RTL leaves unknown
(``x MemRead``, ``x Index``, ``x Const``). With the reference's unknown values taken as
don't-care, the same job passed in 15 s:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free ... boxes, compared at their pins alone: 17

.. list-table::
   :header-rows: 1

   * - Job
     - Reset
     - Unknown values
     - Result
     - Time
   * - equiv_01
     - none
     - free
     - no answer
     - 18 min
   * - equiv_02
     - 8 cycles
     - free
     - no answer
     - 25 min
   * - equiv_02, again
     - 8 cycles
     - don't-care
     - equivalent
     - 15 s

Don't-care is safe only while the reference's unknowns come from such reads. A new finding of
another kind (an undriven net, a ``full_case``) should be read before it is accepted.
