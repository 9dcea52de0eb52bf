route_06 to route_08: first layouts of the gated netlist on release 1.1's outline
=================================================================================

The gated netlist (73,732 cells, 12,018 um2) takes the outline that ``scripts/outline.py`` gives for 53%:
die 339.12 x 153.36 um, core 334.80 x 149.04 um. The channels were first scaled from 1.0's by each window's own cell
area (bitmap 35.8 um, offset 20.2 um, value 7.0 um), with 1.0's south band of 43 um. Each run is ``make final
THREADS=8`` with its own ``FLOW_DIR``, judged at global routing and by the router's report.

A trial before the compactor's gates (76,210 cells, die 341.28 x 155.52 um, same channels) reached GDS. The tree
builder went through every gate: it counted 22,859 sinks on ``clk``, none of them a gate. It balanced gated and
ungated flops to within 3.4 ps of mean latency at SS (349.3 against 345.9 ps), but spent 48.8 ps of skew, and hold
repair took 4,037 buffers at the tree step where 1.0 took 782. Sign-off's slack check on it failed hold by 7.2 ps at
one endpoint only, from ``scan_in[7]`` to the first flop of its chain.

route_06 bounded the tree's skew (``-max_skew 25``). The builder then added delay to the whole tree (latency 406 to
424 ps against 335 to 384) and hold repair took 5,005 buffers, more than without the bound. Global routing
overflowed on 331 edges, 238 of them in x = 160 to 200 um, y = 80 to 120 um, where the band between the rows had
shrunk from 22.8 to 16.3 um over the last offset tile::

    Total          5969334       1578238           26.44%             6 /  2 / 331

route_07 dropped the bound and scaled the south band with its units' cell area, from 43 to 36 um, which gives the
band between the rows its 22.8 um back. Overflow fell to 103 edges, still over the last offset tile. Detailed routing
left 373 violations, 305 of them on M4 at x = 300 to 310 um, in front of value lane 1's pins in the 7 um channel,
and the repair stage took them to 65.

route_08 kept the value channel at 1.0's 10 um, since its width is set by the pin access of two facing register
files and not by the window's logic. The router left 9 violations and the repair 3, all on one net at lane 1's read
data pin ``rdata_out[40]``, 5.8 um above the tile's bottom edge, shorting the macro's M4 supply bar. A second repair
round that also rerouted the neighbouring nets did not move it. The final report then stopped on the short
(RCX-0577).

========= ============ ============= ================= ============= ============ ==========
run       skew at CTS  hold buffers  latency (ps)      overflow      router       repair
========= ============ ============= ================= ============= ============ ==========
trial     48.8 ps      4,037         335 to 384        144           358          0
route_06  18.5 ps      5,005         406 to 424        331           345          316
route_07  46.1 ps      3,341         354 to 400        103           373          65
route_08  39.5 ps      3,301         341 to 380        148           9            3
========= ============ ============= ================= ============= ============ ==========

Skew and latency are the tree step's figures on wires estimated from placement, and the hold buffers those that
repair inserted at that step.
