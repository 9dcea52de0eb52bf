clock_02: the tree for the 1.2 GHz grade
========================================

The grade asks for at most 35 ps of skew at SS over all ``clk`` registers and hold buffers under 1.5% of the cell
area, on the routed block. Release 1.1 had 76.2 ps, 353.1 ps of mean latency, SRAM leads of 21.0 ps on average and
5,740 hold buffers (3.03%). The last routed block before this work, route_12 in ``runs/clock_01.rst``, had 38.0 ps and
2.08%.

The block now ends at 30.8 ps of skew at SS and 1,884 hold buffers (1.05%) after routing (route_19, commit
``9b35185``). Three changes carry it: the tree is built from SLVT buffers alone, each SRAM macro gets a repeated clock
branch of its own instead of a stub on a tree net, and the builder works to a skew limit of 20 ps. The clock gate
groups of the stager and the offset windows were split by tile in the RTL.

All runs used 4 threads and the 833 ps constraints, and every figure comes from ``make clock-report`` (the full spread
of the registers' arrivals, midway between early and late). Tree-stage figures use wires estimated from placement
(``CLOCK_STAGE=cts``), routed figures the extracted parasitics.

Why the clock report reads more than the builder
------------------------------------------------

With the LVT buffer list the builder reported 288 to 312 ps and 23.2 ps of skew, and the clock report of the same
stage 38.0 ps. We wrote the database out at three points of ``cts_finish.tcl`` and dumped every register's arrival:

.. list-table::
   :header-rows: 1

   * - Point in cts_finish.tcl (LVT list)
     - min / mean / max at SS (ps)
     - spread (ps)
   * - tree as built
     - 280.8 / 291.2 / 305.3
     - 24.5
   * - after the SRAM clock taps
     - 281.2 / 294.2 / 319.1
     - 37.9
   * - after timing repair
     - 281.1 / 294.2 / 319.1
     - 38.0

The builder's own figure matches the built tree, derates and the repair add nothing, and the SRAM taps add 13 ps. Each
tap buffer stood beside its macro's clock pin, so the tree net that it tapped also carried the wire to the macro. Four
macros (bitmap window 4 and value lanes 1 to 3) hung on ``clknet_4_9__f_clk`` with 35 to 84 um of wire each, and its
310 registers came 15.8 ps later than before the taps. The bitmap macros' clock pins are 28 to 50 um from the driver
of the nearest register leaf.

Each macro now has a branch of its own. It starts with a buffer beside the driver of the tapped net, so the tree net
sees one input pin and a short stub, and has a repeater every 60 um to a last buffer beside the clock pins. With a
single buffer at the tap the long unbuffered wire made the branch slower at FF than the registers' path, and the
bitmap macros fell up to 15 ps behind their registers at FF although they led at SS. The repeaters keep the branch's
delay mostly in cells, so the lead follows the corners as the tree does. The tap level (one to five buffers above the
leaf), up to two extra repeaters and the buffers' threshold (SLVT, LVT or RVT) are chosen for the lead nearest 30 ps
at SS. The threshold choice was added after the deeper tree of a 15 ps skew limit left bitmap window 0 with 2.7 ps.

Tree-stage tries
----------------

The first placement is that of ``497f91a`` (RTL before the gate splits), and the builder has no skew limit throughout.

.. list-table::
   :header-rows: 1

   * - Try (tree stage, first placement)
     - skew SS / TT / FF (ps)
     - latency min / mean / max at SS (ps)
     - SRAM lead min / mean / max at SS (ps)
     - hold buffers
     - setup SS / hold FF (ps)
   * - ``497f91a`` as committed (builder's own pick, stub taps)
     - 51.4 / 37.3 / 34.1
     - 327.5 / 346.5 / 378.9
     - -0.5 / 18.3 / 57.7
     - 4,193 (2.28%)
     - +3.7 / +5.1
   * - LVT list, stub taps
     - 38.0 / 29.5 / 27.1
     - 281.1 / 294.2 / 319.1
     - -9.4 / 23.3 / 45.9
     - 1,528 (0.85%)
     - +29.5 / +5.6
   * - LVT list, branches
     - 27.8 / 21.7 / 21.7
     - 281.1 / 293.4 / 308.9
     - 11.6 / 27.9 / 40.3
     - 1,662 (0.92%)
     - +2.2 / +5.6
   * - LVT list, branches, gates not moved
     - 27.4 / 22.5 / 22.2
     - 285.4 / 297.8 / 312.7
     - 18.6 / 27.6 / 38.7
     - 1,591 (0.88%)
     - +26.4 / +5.5
   * - RVT list, branches
     - 129.3 / 78.4 / 52.4
     - 380.5 / 448.9 / 509.8
     - -59.0 / 5.0 / 64.0
     - 4.24%
     - -29.9 / -6.0
   * - SLVT list, stub taps
     - 32.9 / 33.5 / 35.0
     - 237.4 / 250.8 / 270.3
     - -11.5 / 12.0 / 39.2
     - 1,697 (0.88%)
     - +27.1 / +5.4
   * - SLVT list, branches (``7a3a9ae``)
     - 22.6 / 23.0 / 24.6
     - 241.7 / 252.2 / 264.3
     - 14.5 / 23.0 / 34.1
     - 1,062 (0.57%)
     - +17.4 / +5.1
   * - SLVT list, branches, gates not moved
     - 26.0 / 26.5 / 29.0
     - 248.4 / 259.3 / 274.4
     - -0.4 / 25.0 / 37.1
     - 1,225 (0.67%)
     - +23.7 / +5.1

The RVT tree is the worst case of the builder's own pick: it reported 363 to 390 ps, and the clock report found 381 to
510 ps. Other options of the builder, all on the LVT list with branches, did not help: 24 sinks a cluster gave 40.3
ps, a 25 um cluster diameter 27.9 ps, a 40 ps register slew 32.9 ps, BUFx2 and BUFx3 in the list 30.0 ps and a slew
aim of 0.4 of the default 33.5 ps. We also tried resizing each leaf buffer whose registers lay more than a few ps from
the mean (94.8 ps with both directions allowed, 26.2 ps but 1.10% of hold buffers with upsizing only, and 24.1 ps
against 22.6 ps on the SLVT tree) and dropped it.

Moving the gates to the centroid of their registers (``497f91a``) brings no skew on its own. On the LVT tree it gave
27.8 against 27.4 ps, and on the SLVT tree 22.6 against 26.0 ps. On the last placement, under the 20 ps limit, it gave
21.5 against 19.2 ps, but 257.3 against 277.9 ps of mean latency and 0.56% against 0.73% of hold buffers. The move
stays for the shorter tree and the fewer hold buffers. The timing repair after the tree moves some gates back toward
their enable logic (the stager's entry gates ended 40 to 50 um from the centroid on the first placement).

Gate splits
-----------

A tile here is one cell of a grid taken from the floorplan (``flow/macros.tcl``). The rows are the south band (below
the middle row's macros, y < 38.9 um), the middle row with the lower half of the band between the rows (38.9 to 92.3
um) and the north row above that. The middle row and the south band are cut at the midpoints between the offset tiles
(x = 57.4, 114.2, 171.0 and 228.0 um), so that each offset pair is one tile and the value tile and compactor are the
last. The north row is cut between the bitmap pairs (x = 106 and 211 um), so that each pair with its channel is one
tile and bitmap window 4 with the register block is the last. On the first placement 60 of the 152 gates had registers
in more than one tile, most of them a few registers over a boundary. The groups below spanned several tiles with many
registers in each, and were split in the RTL by the structure that the placement follows:

.. list-table::
   :header-rows: 1

   * - Group (registers, span on the first placement)
     - Split
   * - stager entry beat and schema, 4 gates (520, 238 x 87 um)
     - one gate for each 128-bit slice, which lies under its own stretch of the tdata pins, and one for the schema,
       which lay by the register block 100 um away
   * - stager capture (300, 233 x 82 um)
     - one gate for each depth's list range, one for the row count (by the first list reader) and one for the other
       fields (by the walker)
   * - stager parts (84, 159 x 59 um)
     - one gate for each depth
   * - stager descriptors, 2 gates (279, 229 x 77 um)
     - as the capture
   * - stager broadcast beat, 4 gates (128, up to 185 x 81 um)
     - one gate for each 64-bit half
   * - offset window staging, 4 gates (512, up to 100 x 24 um)
     - one gate for the even words (west macro) and one for the odd words (east macro)

Each new gate takes its group's enable and ``scan_en``, ICGx4 above 32 registers and ICGx1 otherwise. The block now
has 194 gates (103 ICGx1, 91 ICGx4). The bench gave the same figures (inner rate 7.835, 100.8% of the model's cycles,
5,131 BIST cycles), and the reset check and ``make equiv-synth`` passed after each change. The stager's entry beat
gates still span 76 to 150 um, because the header fields of the first beat lie by the decode logic.

The bitmap and value window staging registers were left whole. Their registers do not sort by bit: each 32-bit chunk
of bitmap window 4's staging lies partly at x = 170 and partly at 250 um, and each chunk of the value staging spreads
over the band between the rows from x = 175 to 280 um, outside the value tile's 10 um channels. A split there needs
the placement to hold them first. These splits would be needed in files that are changed elsewhere:

- ``list_reader.sv``: the held-list gate (52 registers, up to 197 x 18 um) and the setup queue's entry gates (78
  registers, up to 133 x 16 um) of list readers 0, 1 and 3, by depth field or word.
- ``leaf_reader.sv``: the range queue's entry gates (23 registers, 42 x 45 um, across the value tile and the
  register block).
- ``level_packer.sv``: the output gate (73 registers, 59 x 45 um, three tiles).
- ``value_compactor.sv``: the skid gate (529 registers, 82 x 31 um) and the output gates 0 and 1 (128 registers, 24
  to 55 um across the last two south tiles).

The splits gave no measurable skew on their own. The tree stage read 22.6, 25.2 and 28.4 ps on the three placements,
and the builder's own figure moved the same way (21.4, 25.0 and 27.4 ps). Each RTL change gives a new placement, and
the placement moved the result by more than the splits could. They did lower the hold buffers on the same settings,
1.27% on the first placement and 1.09% on the second, and global routing's overflow from 223 to 115 tracks.

The bound on skew
-----------------

On the third placement the tree without a limit left 28.4 ps at the tree stage and 36.6 ps after routing, over the
goal. The latest registers were the small ICGx1 groups (8 to 14 registers, such as the bitmap windows' base registers
and the stager's kind registers), 15 to 20 ps after the mean, and the earliest were ICGx4 groups of 66 to 80
registers, up to 12 ps before it. The builder misjudges the gates' delay by their drive. With a skew limit
(``CTS_ARGS`` in ``tools/tools.mk``) the builder balances the tree with its reserve for routing counted in:

.. list-table::
   :header-rows: 1

   * - Third placement
     - no limit
     - limit 20 ps
     - limit 15 ps (and 18)
   * - builder: latency / skew (ps)
     - 235 to 263 / 27.4
     - 254 to 274 / 19.8
     - 280 to 295 / 14.9
   * - tree stage: skew at SS (ps)
     - 28.4
     - 21.5
     - 15.6
   * - routed: skew at SS / TT / FF (ps)
     - 36.6 / 28.6 / 25.7
     - 30.8 / 25.5 / 26.0
     - 19.0 / 19.7 / 20.8
   * - routed: mean latency at SS (ps)
     - 246.6
     - 257.7
     - 275.4
   * - routed: hold buffers
     - 2,959 (1.65%)
     - 1,884 (1.05%)
     - 2,712 (1.50%)

The limits of 15 and 18 ps built the same tree. Its 283 ps of latency cost hold buffers through the derates, and 1.50%
misses the goal, so the limit is 20 ps. With a limit the repairs may rework the tree, but the SRAM branches are
``dont_touch`` and kept their leads. A lead of 40 ps on the tree of the 15 ps limit gave 1.52% of hold buffers and
-4.5 ps of setup, and was dropped. We also tried to move late gates up one level and give early ones a buffer of their
own after the build. Without a limit that moved 22 gates and the spread stayed at 29.1 ps, because one level is 25 ps.
Under the limit no gate lay more than 10 ps from the mean.

Routed runs
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - route_14
     - route_15
     - route_16
     - route_18
     - route_19
   * - commit, placement
     - ``e610ebe``
     - ``7a3a9ae``, first
     - ``24d29ab``, second
     - ``3b2e245``, third
     - third, limit 15 ps
     - ``9b35185``, third
   * - skew at SS / TT / FF (ps)
     - 76.2
     - 26.7 / 26.0 / 26.6
     - 28.8 / 24.6 / 21.5
     - 36.6 / 28.6 / 25.7
     - 19.0 / 19.7 / 20.8
     - 30.8 / 25.5 / 26.0
   * - latency min / mean / max at SS (ps)
     - mean 353.1
     - 234.6 / 247.7 / 261.4
     - 231.7 / 245.4 / 260.5
     - 230.0 / 246.6 / 266.6
     - 266.6 / 275.4 / 285.6
     - 244.2 / 257.7 / 275.0
   * - SRAM lead min / mean / max at SS (ps)
     - mean 21.0
     - 14.6 / 25.7 / 36.7
     - 15.2 / 26.8 / 54.7
     - 13.2 / 23.5 / 36.9
     - 12.5 / 26.5 / 33.9
     - 22.4 / 29.1 / 36.9
   * - hold buffers (share of cell area)
     - 5,740 (3.03%)
     - 2,306 (1.27%)
     - 1,989 (1.09%)
     - 2,959 (1.65%)
     - 2,712 (1.50%)
     - 1,884 (1.05%)
   * - setup at SS / hold at FF after repair (ps)
     -
     - +33.7 / +1.3
     - +46.1 / +0.7
     - +29.6 / -1.4
     - +7.7 / -1.1
     - +20.8 / +6.5
   * - global-route overflow (tracks / edges)
     -
     - 223 / 211
     - 115 / 114
     - 178 / 170
     - 165 / 160
     - 149 / 147

The hold shares are those of ``make cell-mix``. Slacks are the clock report's worst at SS and FF in the functional
mode. For route_14 and route_19 ``make timing-report`` agreed in the functional mode and found no failing endpoint in
any mode. The detailed router left 3 violations in route_19, which the route repair cleared. route_17 was route_18
without the threshold choice (19.8 ps, 1.66%, and a lead of 1.1 ps at bitmap window 0).

route_19's report::

    clk latency min / mean / max (ps)                         244.2 / 257.7 / 275.0  184.6 / 197.8 / 210.1  152.0 / 165.9 / 178.0
    clk skew (ps)                                             30.8                   25.5                   26.0
    clk skew across gated and ungated (ps)                    25.0                   21.6                   21.4
    SRAM clock ahead of its registers, min / mean / max (ps)  22.4 / 29.1 / 36.9     21.7 / 26.3 / 30.3     17.4 / 25.1 / 35.1
    SRAM setup slack into the macros, worst (ps)              35.0                   237.2                  345.9
    hold buffers                                              1884                   1884                   1884

Of its 1,884 hold buffers, 647 drive flop D pins (mostly the port registers, whose inputs have 0 ps of minimum
delay), 505 are in chains, 420 drive BUFx2, 193 drive scan inputs and 150 drive the inverters of the bitmap write data
(863 in the earlier count). The tree stage placed 1,011 and global routing 873.

What is left
------------

Routing moves each register by 3 ps (one standard deviation) and took the tree from 21.5 to 30.8 ps. The late end is
again the small ICGx1 groups, which gain 5 to 7 ps in routing (the base registers of bitmap windows 2 and 3 at 274 to
275 ps). The gap between the three placements was larger than any setting we changed, so the 4 ps of margin on skew
will move with the RTL that is changing elsewhere. If it closes, the 15 ps limit gives 12 ps more margin on skew for
0.45% more hold buffers, which is just at that goal. The builder's misjudged gate delays are the next thing to mend.
The tree builder has a command of its own that evens out a standing tree, but it is not an OpenROAD command, so it
would need a hook in ``tools/``.

Not checked: sign-off timing and power on route_19, and whether the old and new RTL are equivalent register for
register (the checker ran out of its 30-minute budget on the old RTL against the new netlist, with registers
unpaired). The bench, the reset check and the synthesized netlist's equivalence with the new RTL passed.
