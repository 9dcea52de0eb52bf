route_09 to route_11: release 1.1's layout
==========================================

route_08 left its last violation at value lane 1's read data pin near the tile's bottom edge. Two ways out were
run side by side at four threads: route_09 raised the value tile by one row step (2.16 um), and route_10 widened the
value channels to 10.8 um. Both routed clean and both passed sign-off's slack and electrical checks (``signoff run
--only slack,electrical,clocks``). route_09 kept the router's result with no violation at all, the smaller skew and
fewer hold buffers, so the tile was raised. route_11 is the same flow at eight threads from ``c93c9be``, and its
final DEF and netlist equal route_09's byte for byte.

========= ============ ============= ================= ============= ============ ==========
run       skew at CTS  hold buffers  latency (ps)      overflow      router       repair
========= ============ ============= ================= ============= ============ ==========
route_09  33.2 ps      3,447         346 to 380        162           0            0
route_10  45.3 ps      4,495         352 to 397        151           8            0
route_11  33.2 ps      3,447         346 to 380        162           0            0
========= ============ ============= ================= ============= ============ ==========

Sign-off's slack check, as the record run on route_11 gives it (worst of each mode and corner, in ns)::

    func   SS setup 0.0231 hold 0.0192   TT setup 0.1571 hold 0.0115   FF setup 0.2260 hold 0.0069
    bist   SS setup 0.0231 hold 0.0192   TT setup 0.1571 hold 0.0115   FF setup 0.2260 hold 0.0069
    shift  SS setup 5.3421 hold 0.0192   TT setup 5.5516 hold 0.0115   FF setup 5.6647 hold 0.0069

The worst setup path still runs from ``s_ingest_tuser[0]`` to a slice's beat register, as in 1.0.

Congestion
----------

Global routing ends with 162 tracks over capacity on 145 gcell edges, none by more than 3 tracks (1.0: 66). They
lie in x = 120 to 200 um, y = 60 to 120 um, around the last two offset tiles and the bitmap tiles above them
(``doc/congestion.png``). The nets there link the bitmap windows with the offset windows of their depths, and
logic that spills out of the offset channels crosses the macros on M6, the only horizontal signal layer over them.
The offset channels are 20.2 um against 1.0's 24 um, scaled with their windows' area. Detailed routing met no
violation there.

Clock tree through the gates
----------------------------

The tree builder goes through every clock gate: ``clk`` has 22,859 sinks and no gate among them. From ``make
clock-report`` on the routed block with its extracted parasitics:

================================================ ===================== ===================== =====================
figure                                           SS                    TT                    FF
================================================ ===================== ===================== =====================
ungated registers (6,638), latency min/mean/max  333.2 / 358.8 / 401.4 239.1 / 257.5 / 285.8 185.3 / 200.3 / 222.2
gated registers (16,156), latency min/mean/max   331.4 / 350.7 / 407.6 237.1 / 252.0 / 284.0 182.8 / 196.1 / 214.0
skew across gated and ungated                    74.4                  48.7                  39.4
skew of all ``clk`` registers                    76.2                  48.7                  39.4
SRAM clock ahead of its registers, mean          21.0                  17.5                  15.4
worst setup / hold slack                         20.9 / 20.3           152.7 / 11.8          223.9 / 7.2
================================================ ===================== ===================== =====================

The gated flops arrive on average 8 ps earlier than the ungated ones at SS and 4 ps at FF, so a gate does not put
its flops late. The spread is wider than 1.0's (27.5 ps at SS): the builder balances each gate's subtree as a unit,
and with 151 gates spread over the die it leaves 76 ps between the earliest and latest register. Hold repair pays
for it: 5,740 hold buffers, 470.1 um2, 3.03% of the cell area, against 2,168 buffers and 176 um2 (1.01%) in 1.0.
That is within the limit of 10%. Bounding the skew at the tree step (route_06) made it worse, so no bound is set.

Clock-gate enables
------------------

The gates' setup and hold checks are timed like any other path, with no exception. The worst gate-enable paths at
SS (``report_checks -to`` the gates' ENA pins, func mode, route_11 with its extracted parasitics)::

    u_value_compactor.g_output[0].u_clock_gate.u_cell/ENA   115.40 (MET)
    u_bitmap_window_2.u_clock_gate_staging.u_cell/ENA       117.16 (MET)
    u_bitmap_window_1.u_clock_gate_staging.u_cell/ENA       117.78 (MET)
    u_value_compactor.g_output[1].u_clock_gate.u_cell/ENA   119.77 (MET)
    u_depth_walker.u_leaf_reader.u_range_queue.g_gated.g_entry[1].g_single.u_clock_gate.u_cell/ENA   119.88 (MET)

The value output gates take ``m_value_tready`` from the pin: 360 ps of port budget from the mean arrival (382 ps),
two hold buffers on the port (the budget's minimum delay is 0), an OR3 and an AND2 with the output's valid copy. The
gate's clock reaches it at 238 ps, 144 ps before the mean register arrival, and its setup is 66 ps, so 115 ps are
left. The staging gates of the bitmap windows sit in their channels in the north row, and their enable (beat valid
and ready) comes from the stager in the south band. The worst hold at a gate's enable is 169 ps.
