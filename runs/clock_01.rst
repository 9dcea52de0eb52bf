clock_01: a balanced tree that the repairs keep
===============================================

Release 1.1's routed block has 76.2 ps of skew at SS over all ``clk`` registers (27.5 ps in 1.0) and 5,740 hold
buffers, 3.06% of the cell area. We built trees on place_06's placement (release 1.2's RTL at 833 ps) and read each
with ``make clock-report CLOCK_STAGE=cts``, which times the tree with wires estimated from placement. Skew there is
the spread of the registers' clock arrivals, midway between early and late.

The stock call of the tree builder reports a balanced tree (latency 248 to 269 ps, 21.0 ps of skew), but the clock
report of the same stage reads 40.5 ps, from 242 to 282 ps. A dump of every register's arrival shows a single branch
of ten leaves (``clknet_leaf_237_clk`` to ``clknet_leaf_246_clk``, the offset window 2 BIST and collar registers)
arriving 25 ps after the rest, behind a chain of three BUFx3 cells that the tree does not have when it is built. The
builder spends skew on timing unless it is bounded, and the timing repair that follows the tree reworks it. That also
moved the SRAM clocks, which ``cts_finish.tcl`` taps before the repair: the macros' lead over their registers, aimed
at 30 ps, came out at -3.7 ps on average at SS, and most of the 3,646 hold buffers went to the macro inputs (1,158
in front of the inverters of the bitmap write data alone).

``-max_skew`` bounds the tree. A limit of 20 ps gave 25.4 ps in the report, but the repair still reworked the tree
and the macro leads stayed negative. With 0 the builder adds no skew on purpose and the repairs keep the tree, so
the taps hold.

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, estimated wires
     - stock
     - ``-max_skew 20``
     - ``-max_skew 0``
   * - builder's own report: latency / skew (ps)
     - 248 to 269 / 21.0
     - 287 to 302 / 15.2
     - 279 to 307 / 27.5
   * - clock report: latency min / mean / max (ps)
     - 242.0 / 251.1 / 282.4
     - 280.2 / 287.9 / 305.5
     - 271.0 / 283.4 / 303.6
   * - skew at SS / FF (ps)
     - 40.5 / 33.0
     - 25.4 / 25.3
     - 32.6 / 22.9
   * - SRAM lead min / mean / max at SS (ps)
     - -33.8 / -3.7 / 25.4
     - -20.6 / -3.4 / 12.4
     - -7.6 / 13.3 / 44.6
   * - hold buffers (share of cell area)
     - 3,646 (1.94%)
     - 3,767 (2.10%)
     - 2,226 (1.16%)
   * - setup / hold at SS / FF after the repair (ps)
     - +7.7 / +6.2
     - +13.2 / +5.2
     - +17.0 / +5.4

The tools' settings now pass ``-max_skew 0``. route_12 took that tree through routing and extraction (commit
``ca24a98``, the same RTL, 4 threads). Its own timing report gives +19.8 ps of setup at SS and +4.0 ps of hold at FF,
and global routing left 161 tracks of overflow on 160 edges, at the last offset tiles as in release 1.1, which the
detailed router cleared. After extraction the clock report reads 38.0 ps of skew at SS (271.0 to 309.1 ps), 29.3 ps at FF, SRAM leads
of -0.2 / 16.8 / 46.0 ps at SS, and 3,828 hold buffers, 2.08% of the cell area. Routing added 1,600 hold buffers to
the tree stage's 2,226 and 5 ps of skew. Both are still over the grade's targets (35 ps, 1.5%), so the tree's
structure is the next step: gates at the centroid of their flops, one gate per tile for groups that span tiles, and
the hold buffers sorted by what they serve.
