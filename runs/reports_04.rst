reports_04: reports of the routed block, route_05
=================================================

Excerpts of the reports that ``make signoff`` wrote in signoff_04 (``make reports`` on route_05 with its extracted
parasitics). The full reports stay in the build folder.

Timing, every mode and corner
-----------------------------

The project's timing report, one session for each mode and corner. It reads the router's own parasitics
(``6_final.spef``), so its setup figure at SS (+23.9 ps, at ``u_bitmap_window_4.u_command_queue.head[17]``) is lower
than the sign-off command's (+35.6 ps, at ``u_offset_window_2.fetch_word[8]``). The router's extraction reads about
19% more capacitance on the median net than the kit's extraction rules. To trace the difference, the same report was
run on the same routed database (the release run's, whose report gave the same +23.93 ps) with the slow-corner SPEF
that ``make views`` extracts with the sign-off rules. It then gave +35.14 ps at ``u_offset_window_2.fetch_word[8]``,
the command's own worst endpoint, and hold +21.56 ps at SS. The remaining 0.5 ps was not traced. The command's figure
is the one signed off, and the project's report stays on the router's parasitics as the more pessimistic reading.

::

    =====  ============  =======  =========  =========  =====  ========  =========
    mode   corner        setup    setup TNS  violating  hold   hold TNS  violating
    =====  ============  =======  =========  =========  =====  ========  =========
    func   slow (SS)     23.93    0.00       0          22.46  0.00      0
    func   typical (TT)  173.19   0.00       0          14.17  0.00      0
    func   fast (FF)     241.15   0.00       0          8.02   0.00      0
    bist   slow (SS)     23.93    0.00       0          22.46  0.00      0
    bist   typical (TT)  173.19   0.00       0          14.17  0.00      0
    bist   fast (FF)     241.15   0.00       0          8.02   0.00      0
    shift  slow (SS)     5350.58  0.00       0          22.46  0.00      0
    shift  typical (TT)  5552.84  0.00       0          15.35  0.00      0
    shift  fast (FF)     5664.70  0.00       0          8.02   0.00      0
    =====  ============  =======  =========  =========  =====  ========  =========

Port budgets in the func mode (ps), the worst path of each group::

    =========  =========  =======  =====  ===  ==========  =============  ==========  =========  ============  =========
    group      direction  clock    max    min  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
    =========  =========  =======  =====  ===  ==========  =============  ==========  =========  ============  =========
    ingest     input      clk      425.0  0.0  40.39       173.19         241.15      33.63      20.30         11.07
    ingest     output     clk      425.0  0.0  192.78      286.58         339.44      183.30     125.90        92.00
    level      input      clk      360.0  0.0  121.96      249.50         313.20      74.83      51.73         38.28
    level      output     clk      360.0  0.0  176.25      304.22         375.81      147.98     96.57         66.32
    value      input      clk      360.0  0.0  57.92       214.66         299.67      46.96      30.87         20.71
    value      output     clk      360.0  0.0  185.20      309.51         381.05      97.26      60.02         38.93
    register   input      clk_cfg  940.0  0.0  288.13      494.29         607.97      30.59      14.17         8.20
    register   output     clk_cfg  940.0  0.0  695.72      772.00         814.64      121.05     79.75         54.57
    interrupt  output     clk_cfg  941.0  0.0  725.41      789.97         826.36      139.06     89.43         60.75
    control    input      clk      470.5  0.0  135.44      229.78         278.60      27.04      18.87         12.84
    control    output     clk      470.5  0.0  107.53      216.47         277.58      114.14     73.38         51.32
    =========  =========  =======  =====  ===  ==========  =============  ==========  =========  ============  =========

Static IR drop
--------------

::

    Rails
    rail   drop_mv  drop_pct verdict  worst_point
    VDD       11.5      1.64 PASS     u_value_window.u_lane_3.u_macro (345.676, 68.784)
    VSS       13.8      1.97 PASS     u_value_window.u_lane_3.u_macro (345.676, 68.4)
    
    Power of the analysis
    total       199.1 mW on the run test=workload, mode func, corner TT
    macros      145.6 mW, their Liberty power at the workload's activity and the full-rate figures below (82.0 mW)

Each 256 x 64 RAM is taken at 4 mW, each 64 x 256 RAM at 6 mW and each register file at 5 mW, the specification's
full-rate figures, on top of its Liberty power at the workload's activity.

BIST on the final netlist
-------------------------

::

    BIST run on build/flow/results/asap7/levelgen/base/6_final.v
    u_offset_window_0.u_even: bit 0, PASS
    u_offset_window_0.u_odd: bit 1, PASS
    u_offset_window_1.u_even: bit 2, PASS
    u_offset_window_1.u_odd: bit 3, PASS
    u_offset_window_2.u_even: bit 4, PASS
    u_offset_window_2.u_odd: bit 5, PASS
    u_offset_window_3.u_even: bit 6, PASS
    u_offset_window_3.u_odd: bit 7, PASS
    u_bitmap_window_0.u_sram: bit 8, PASS
    u_bitmap_window_1.u_sram: bit 9, PASS
    u_bitmap_window_2.u_sram: bit 10, PASS
    u_bitmap_window_3.u_sram: bit 11, PASS
    u_bitmap_window_4.u_sram: bit 12, PASS
    u_value_window.u_lane_0: bit 13, PASS
    u_value_window.u_lane_1: bit 14, PASS
    u_value_window.u_lane_2: bit 15, PASS
    u_value_window.u_lane_3: bit 16, PASS
    run 1: 5131 BIST cycles
    bist check: PASS, 17 macros in 1 run, 5131 cycles

Power of the workload
---------------------

The workload run on the final netlist, at TT in the functional mode, without the specification's macro figures::

    window      cycles 34 to 6665 of the run, 6631 cycles of clk at 941 ps
    Groups (mW)
    group           internal switching   leakage     total  share
    registers         29.289     0.738     0.008    30.034   26.2
    logic              2.008     6.648     0.050     8.706    7.6
    clock_network      4.622     9.098     0.000    13.720   12.0
    macros            60.069     0.053     2.191    62.313   54.3
    pads               0.000     0.000     0.000     0.000    0.0
    total             95.987    16.537     2.249   114.770  100.0
    
