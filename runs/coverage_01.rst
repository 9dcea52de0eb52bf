coverage_01: line and branch coverage of the eleven testbench runs
===================================================================

``signoff run signoff/levelgen.toml --only coverage`` on commit ``86401a9``, before RTL freeze, so coverage is not
yet part of CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Measured
   * - lines
     - 90%
     - 99.6% (1,430 of 1,436)
   * - branches
     - 90%
     - 99.1% (635 of 641)

What no run reaches::

    rtl/axil_regs.sv:356          else      end else if (!rvalid_q) begin
    rtl/sram_128x64_2p.sv:106     if        end else if (read_pending_q && mismatch) begin
    rtl/value_compactor.sv:115    cond_then high = need[m][2] ? 2'd2 : ...
    rtl/value_compactor.sv:122    cond_then top_offset = (|placed[23:16]) ? 2'd2 : ...
    rtl/value_compactor.sv:255    if        end else if (read_ahead[m]) begin
    rtl/value_compactor.sv:649    if        (the source-age assertion's failing arm)

The value window's collars never see a mismatch because the BIST fault runs place their faults on a bitmap and an
offset macro. The compactor's two-row select arms and its read-ahead serve ``SLOTS`` above 8 only. The last line is an
assertion that must never fire. No exclusion is written yet.
