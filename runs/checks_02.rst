checks_02: scan flush and reset check
=====================================

The scan flush ran on two placed netlists: the place_04 database (``478eec0``) and a new synthesis and placement
of ``82bb30e`` that matches place_05 (96,383 synthesized cells, 22,856 flops, chains of 1,428 and 1,429). The reset
check ran on the RTL of ``82bb30e``. Both passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
     - Time
   * - scan flush
     - place_04, 21,896 flops
     - 16 of 16 chains, 1,368 or 1,369 flops, 1,401 or 1,402 bits each; 34 enable pins of 17 macros at 0 for 2,770
       cycles
     - 7.7 s, netlist written
   * - scan flush
     - ``82bb30e``, 22,856 flops
     - 16 of 16 chains, 1,428 or 1,429 flops, 1,461 or 1,462 bits each; 34 enable pins at 0 for 2,890 cycles
     - 7.4 s, of which the simulation 1.7 s
   * - reset check
     - RTL of ``82bb30e``
     - 13 of 16 control outputs unknown at the start, 16 of 16 known over 64 cycles after 8 cycles of ``rst_n``
     - 0.3 s

From the place_05 netlist::

    chain 0: PASS, 1428 flops, not inverted, 1462 of 1462 bits after 1428 cycles
    chain 1: PASS, 1429 flops, inverted, 1461 of 1461 bits after 1429 cycles
    macro enables: PASS, 34 pins on 17 macros held at 0 for 2890 cycles
    scan flush: PASS, 16 chains, 17 macros

No link of any chain has an inverter, so each chain's polarity is the parity of its length. Chain 0 starts on the
register port's flops, which ``clk_cfg`` clocks, and runs on into flops on ``clk``, so it also shows that
``test_mode`` holds the divider's clock gate open in shift.

The check was seen to fail on a copy of the place_04 netlist in which flop 500 of chain 3 and flop 500 of chain 5
had their scan inputs exchanged::

    chain 3: FAIL, 1369 flops, inverted, 88 of 1401 bits wrong from cycle 1370; scan_out[3] follows scan_in[5] after 1369 cycles, inverted
    chain 5: FAIL, 1369 flops, inverted, 88 of 1401 bits wrong from cycle 1370; scan_out[5] follows scan_in[3] after 1369 cycles, inverted
    scan flush: FAIL, 2 of 16 chains, 0 macro enable pins

Only the chain index bits of the two patterns differ, so 88 bits are wrong. The failing cases kept in ``tests/``
cross two links of a small generated netlist, enable its macro in shift, remove the reset of ``m_level_tkeep`` from
a copy of the RTL, and give each script a missing file, an unparsed line, a time-out and a cut-short run.

Not checked: the flush runs without delays, so hold in shift is left to the timing of the ``shift`` mode, and the
routed netlist has not been flushed yet. The reset check starts from one unknown state with the stream sinks ready
and no transfer offered; sign-off's gate-level runs cover random starts.
