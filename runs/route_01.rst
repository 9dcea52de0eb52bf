route_01: first routed block, SRAM clocks on the tree's leaf nets
==================================================================

The first run through clock tree, routing and GDS took the place_05 settings (``47185c4`` RTL, 96,179 synthesized
cells, 22,856 flops) with both corners loaded in every repair and the SDC read again on the built tree. Its
SRAM clock pins came off the net before the tree was built and were then joined straight onto the parent nets of
the leaf buffers nearest each macro. It reached a GDS with no routing violation, and the sign-off command's timing
checks (``slack``, ``electrical``, ``clocks``) failed in every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_01
   * - utilization after the tree
     - 59.6%
   * - hold buffers, tree step / global route
     - 4,440 / 1,092
   * - global route overflow
     - 40 gcell edges, most on M6
   * - detailed route violations, antenna violations
     - 0 / 0
   * - setup WNS, functional mode, SS / TT / FF
     - +35.0 / +162 / +231 ps
   * - setup WNS, BIST mode, SS
     - -38 ps
   * - hold WNS, every mode
     - -80 to -87 ps
   * - clock skew at the registers
     - 143 to 197 ps
   * - SRAM clock against its registers
     - -60 to +66 ps

The hold misses were all scan inputs under one leaf net, ``clknet_5_28__f_clk``, and the one slew miss sat on the
same branch (``clkbuf_leaf_608_clk/A``, 0.372 ns against 0.32 ns, nine pins). The clock pins of the lane 2 and
lane 3 register files, four pins of about 25 fF each, 44 um from the leaf buffer, hung on that net. The branch
was slow, so every register below it was clocked late, and the tree builder had not seen the load when it
balanced the tree. The BIST miss ran from the value lane 3 collar's ``bist_background`` register to the macro's
``wdata_in[35]`` through ten hold buffers, which hold repair had added against the same late branch.

The shift and fast-corner timing runs also warned about parasitics that did not match. The scan port buffers
carried bracketed names (``scan_in_buffer[3]``), which the extracted parasitics escape differently from the netlist.

Fix, in route_02: every macro gets its own clock buffer, placed 3 um outside its pin edge and driven from the net
two levels above the leaf net nearest the macro, so the tree's nets never carry a macro pin. The scan port buffers
are named ``scan_in_buffer_N`` and ``scan_out_buffer_N``. Clock wires are estimated on M5, where the tree is
routed.

Not run: IR, power, DRC, LVS and the rest of the whole sign-off run, which waited for a block without timing
misses.
