gating_02: release 1.1 against release 1.0
==========================================

Release 1.1 gates every group of 8 or more flops that loads under one enable, outside the units that the plan
keeps ungated (``runs/gating_01.rst`` chose the groups). 151 functional gates now clock 16,156 of the 22,859 flops,
and 3,052 of the 17,968 enable multiplexers remain. The 1.0 testbench, held fixed, passes all twelve runs with 1.0's
figures (6,627 cycles, 7.835 pairs a cycle, 100.8% of the cost model, 5,131 BIST cycles with all 17 macros passing).

Power comes from the workload run on the final netlist. The simulator runs the kit's cell models, the clock gates
included, so each gated clock net, the gate's output and the buffers below it, toggles only in the cycles in which
its gate passed the edge, and the activity file carries those toggles. No net takes a default activity: sign-off's
power check read the activity of 100% of 396,931 pins. Our own report (``make power-report``) reads the activity
of the same run over the workload's window (cycles 34 to 6,665) and splits it by group, at TT without the
specification's macro figures.

================================== ============================== ==============================
figure                             1.0 (route_05, signoff_04)     1.1 (route_11)
================================== ============================== ==============================
power, sign-off                    199.1 mW                       176.1 mW
registers                          30.0 mW                        14.3 mW
clock network                      13.7 mW                        7.0 mW
logic                              8.7 mW                         7.5 mW
macros (Liberty)                   62.3 mW                        62.3 mW
synthesized cells                  97,012                         73,732
synthesized cell area              14,259 um2                     12,018 um2
routed cells                       112,446                        91,982
cell area, sign-off                17,345 um2                     15,342 um2
die                                352.08 x 159.84 um, 56,276 um2 339.12 x 153.36 um, 52,007 um2
flops                              22,859                         22,859
clock gates                        1                              152
enable multiplexers                17,968                         3,052
setup, worst at SS                 +35.6 ps                       +23.1 ps
hold, worst at FF                  +8.2 ps                        +6.9 ps
clock skew at SS                   27.5 ps (sign-off's count)     76.2 ps (``make clock-report``)
hold buffers                       2,168, 176 um2, 1.01%          5,740, 470 um2, 3.06%
SLVT share of cells                1.9%                           5.2%
IR drop VDD / VSS                  1.64% / 1.97%                  1.48% / 1.59%
================================== ============================== ==============================

The figures of 1.1 come from the sign-off command's checks on route_11 with ``--record`` (power, size, slack, ir)
and from ``make cell-mix``, ``make clock-report`` and ``make power-report`` on route_11. 1.0's come from signoff_04
and ``runs/reports_04.rst``.

The registers' power halved and the clock network's fell by almost as much, as ``runs/gating_01.rst`` expected from
the load shares. Logic power fell less, since the multiplexers removed switched rarely. The saving is 23.7 mW at TT
in the split and 23.0 mW in sign-off's figure.

Two figures moved against 1.0. The tree builder balances each gate's subtree as a unit: the gated flops arrive as
early as the ungated ones on average, but the spread over all registers grew from 27.5 to 76.2 ps at SS, and hold
repair added 3,572 buffers. The SLVT share rose from 1.9% to 5.2% of cells, against the 2.3% that finding C4
expected from the smaller cell count alone. Synthesis gives 1.6% SLVT; the rest came from timing repair in the
layout, which we did not trace cell by cell. Both stay well inside their limits (10% of cell area, 32% of cells).

Left with multiplexers: 2,425 flops in 81 groups of 8 or more. They are the walker's stack and step registers, the
slot evaluator, the BIST controller and the register port, which the plan keeps, and groups whose enable is too late
for a gate: the bitmap windows' current words, the offset windows' fetch and keep words and output and word slots,
and the compactor's group queue.
