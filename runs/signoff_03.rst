signoff_03: make signoff from a clean checkout
==============================================

``make signoff`` ran on a fresh clone of ``21a7af5`` with an empty build folder, at eight threads on CPUs 0 to 7
and ``-j 4`` for the sign-off command. It rebuilt the block from the RTL to GDS in 8 minutes, and the layout came
out the same as route_03 (1,117 and 1,427 hold buffers, the same DEF). The sign-off command took 71 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS levelgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` held the figures within 2% of ``runs/signoff.csv`` from signoff_02. Every own check then passed::

    PASS chain lengths: 1428 to 1429 flops, spread 0.1%
    scan flush: PASS, 16 chains, 17 macros
    reset check: PASS
    PASS SLVT share: 1.8% of 111936 standard cells, limit 32%
    PASS hold-buffer area: 1.19% of the standard-cell area (208.38 of 17451.28 um2), limit under 10%
    VDD: 13.3 mV, 1.90% of the supply, limit 3%, PASS (worst at u_value_window.u_lane_3.u_macro (341.356, 70.944))
    VSS: 15.9 mV, 2.27% of the supply, limit 3%, PASS (worst at u_value_window.u_lane_3.u_macro (341.356, 70.56))
    bist check: PASS, 17 macros in 1 run
    make signoff: PASS

The clock report and the hand-off views were written as well. The two items in ``signoff/pending`` are the
project's own and are not judged by any check: the SRAM clock lead and the value-ring wrap that the testbench does
not reach.
