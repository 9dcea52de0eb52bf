gating_01: flops under an enable in release 1.0, and where the clock power goes
===============================================================================

Release 1.0 holds a register's value through a multiplexer in front of the flop, and only the register clock's
divider has a clock gate. Before gating, we counted those flops on 1.0's synthesized netlist (commit ``6229070``,
97,012 cells, 22,858 flops) with ``scripts/enable_groups.py``. A flop counts when synthesis marks it as an enable
flop and the cell driving its D input reads the flop's own output. The other input of that AND term is the enable.
The load share of each group is the fraction of the workload window in which its enable is asserted, from the
activity of the workload run on the same netlist (cycles 34 to 6665, 6,631 cycles).

::

    python3 scripts/enable_groups.py build/synth/levelgen.v --saif build/workload/activity.saif --top 20

Flops by unit. ``enabled`` counts the enable flops, ``in_groups`` those whose multiplexer was found, ``groups_8``
the groups of 8 flops or more, and ``merged`` the enable flops whose enable synthesis folded into other logic::

    unit flops enabled in_groups groups groups_8 flops_in_groups_8 merged
    u_axil_regs 372 64 61 8 2 43 3
    u_bitmap_window_0 1258 1218 940 19 10 919 278
    u_bitmap_window_1 1258 1218 1051 22 10 1008 167
    u_bitmap_window_2 1258 1218 1024 22 11 996 194
    u_bitmap_window_3 1258 1218 950 18 10 931 268
    u_bitmap_window_4 1272 1232 960 20 10 931 272
    u_cfg_clock_divider 1 0 0 0 0 0 0
    u_depth_walker 2440 2425 2030 153 43 1752 395
    u_ingest_stager 3965 3741 3676 24 14 3616 65
    u_level_packer 458 435 235 6 5 231 200
    u_mbist_controller 51 36 35 8 2 26 1
    u_offset_window_0 1174 936 830 25 16 811 106
    u_offset_window_1 1174 936 823 26 15 792 113
    u_offset_window_2 1174 936 845 26 17 826 91
    u_offset_window_3 1174 936 819 24 16 800 117
    u_reset_pipeline 16 2 1 1 0 0 1
    u_slot_evaluator 99 99 81 2 2 81 18
    u_value_compactor 3317 3001 2551 38 28 2499 450
    u_value_window 1139 1065 1056 10 2 1024 9
    total 22858 20716 17968 452 213 17286 2748
    enable_multiplexers 17968

Load share of the groups of 8 or more, weighted by their flops::

    unit flops_in_groups_8 load_share_weighted groups_read
    u_axil_regs 43 0.001 
    u_bitmap_window_0 919 0.023 
    u_bitmap_window_1 1008 0.023 
    u_bitmap_window_2 996 0.024 
    u_bitmap_window_3 931 0.025 
    u_bitmap_window_4 931 0.039 
    u_depth_walker 1752 0.205 
    u_ingest_stager 3616 0.134 
    u_level_packer 231 0.201 
    u_mbist_controller 26 0.000 
    u_offset_window_0 811 0.093 
    u_offset_window_1 792 0.036 
    u_offset_window_2 826 0.056 
    u_offset_window_3 800 0.039 
    u_slot_evaluator 81 0.915 
    u_value_compactor 2499 0.731 
    u_value_window 1024 0.103 
    groups_without_activity 0

The twenty largest groups (a ``~`` marks an enable net that is low when the group loads)::

    largest groups: unit enable flops example load_share
    u_value_compactor _022646_ 839 u_value_compactor.issued_count[0] 1.000
    u_value_compactor ~_064091_ 531 u_value_compactor.skid_keep[0] 0.351
    u_ingest_stager ~_010782_ 522 u_ingest_stager.entry_schema[3][0] 0.066
    u_ingest_stager ~_010781_ 522 u_ingest_stager.entry_schema[2][0] 0.067
    u_ingest_stager ~_010780_ 522 u_ingest_stager.entry_schema[1][0] 0.070
    u_ingest_stager ~_010779_ 522 u_ingest_stager.entry_schema[0][0] 0.133
    u_bitmap_window_4 ~_072579_ 513 u_bitmap_window_4.staging_data[0] 0.004
    u_offset_window_0 ~_061113_ 513 u_offset_window_0.staging_data[0] 0.036
    u_offset_window_1 _063718_ 513 u_offset_window_1.staging_data[0] 0.004
    u_offset_window_2 ~_063781_ 513 u_offset_window_2.staging_data[0] 0.006
    u_offset_window_3 ~_065732_ 513 u_offset_window_3.staging_data[0] 0.005
    u_bitmap_window_1 ~_083580_ 513 u_bitmap_window_1.staging_data[0] 0.001
    u_bitmap_window_3 ~_064072_ 513 u_bitmap_window_3.staging_data[0] 0.000
    u_bitmap_window_2 ~_064064_ 513 u_bitmap_window_2.staging_data[0] 0.000
    u_bitmap_window_0 _083574_ 513 u_bitmap_window_0.staging_data[0] 0.000
    u_value_window ~_066236_ 512 u_value_window.staging[0][0] 0.103
    u_value_window ~_070837_ 512 u_value_window.staging[1][0] 0.103
    u_ingest_stager ~_050075_ 300 u_ingest_stager.captured_depth[0] 0.078
    u_ingest_stager ~_005001_ 279 u_ingest_stager.queue_depth[0][0] 0.002
    u_ingest_stager ~_005002_ 279 u_ingest_stager.queue_depth[1][0] 0.002

Of the 20,716 enable flops, 17,968 sit behind a multiplexer of their own and 17,286 of those are in groups of 8 or
more. The windows' staging registers (513 flops each) load in under 4% of the cycles, the bitmap windows' groups
in 2 to 4%, the stager's in 13%, and the value window's staging in 10%. The compactor loads in 73% of cycles, since
its rows and beats move at the value rate, and its largest group (839 flops) loads in every cycle of the window.

The power of 1.0's workload run on the routed netlist (``runs/reports_04.rst``, TT, ``func``, without the
specification's macro figures) splits into registers 30.0 mW, clock network 13.7 mW, logic 8.7 mW and macros
62.3 mW. Sign-off's figure adds the specification's 82 mW for the macros at full rate and gives 199.1 mW.

What we gate and what we expect
-------------------------------

The groups of 8 or more in the stager, the offset, bitmap and value windows, the readers' queues, the level packer
and the compactor take a clock gate each, about 14,000 flops. The walker's stack and step registers (in
``u_depth_walker`` but not its readers), the slot evaluator (81 flops, loading in 92% of cycles), the BIST
controller, the reset pipeline and the register port keep their multiplexers. The register port's two groups (43
flops on ``clk_cfg``, already behind the divider's gate) load in 0.1% of cycles and are left as they are.

At 1.3 uW of register power per flop (30.0 mW over 22,858), a flop that loads in 15% of cycles saves about 1.1
uW, so about 14 mW for 14,000 flops, and the leaf wiring below each gate takes part of the 13.7 mW of the clock
network with it, less the gates' own power. The compactor's groups save little, since they load in most cycles.
The multiplexers removed (up to 17,968 cells of 0.087 to 0.131 um2) give back 1,500 to 2,300 um2 of cell area.
