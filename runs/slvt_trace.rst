slvt_trace: where release 1.1's SLVT cells come from
====================================================

Release 1.1's routed block (route_11, commit ``e610ebe``, rebuilt identically by signoff_06) holds 4,784 SLVT
cells among 91,982 standard cells, a share of 5.20%. The synthesized netlist holds 1,175 of 73,732 (1.59%). We
counted them in every stage database of that build with ``flow/slvt_trace.tcl``, which reads the databases one
after another, compares the cells by instance name and needs no libraries. Nothing in the layout was changed.

Finding
-------

Half of the routed SLVT cells belong to the buffer tree of ``scan_en``. That tree has 2,624 cells and 2,381 of
them (91%) are SLVT. The synthesized netlist has no such tree, because the scan flops are swapped in at the
floorplan and their SE pins all hang on the ``scan_en`` net. Global placement buffers that net first (3,434 cells,
2,180 of them SLVT), and the timing repair of the clock-tree step takes the tree apart and builds it again. That
repair inserted 2,055 of the SLVT cells that the routed tree holds.

The other 2,403 SLVT cells sit on functional paths. 471 come from synthesis, among them 278 flops (256 of them
``u_value_compactor.select_data``). Global placement made 625, the clock-tree step 813, the global-route step 470 and
the floorplan and placement repairs 24. Detailed routing, filling, the route repair and the final step change no cell.

Cause
-----

The layout sets ``LEVELGEN_ALL_MODES`` (``flow/config.mk``), so ``constraints/func.sdc`` leaves ``test_mode`` and
``scan_en`` free and times them on the 941 ps clock with the control ports' input budget of 470.5 ps. ``scan_en`` must
then reach 22,859 flop SE pins and the test enables of the 151 functional clock gates in about 440 ps. Once the clock
is propagated at the clock-tree step, each clock gate's own clock pin, which sits above its flops in the tree, arrives
ahead of the mean, and its SE pin loses the difference. The repair in ``flow/cts_finish.tcl`` started from 1,760
failing endpoints, the worst a clock gate's SE pin at -140.0 ps, and closed them with SLVT buffers, inverters and
threshold swaps. It removed 4,073 buffers, inserted 6,564 and resized 32,369 cells, 17,472 of them to another
threshold (the step's log lines are kept with the tools' log excerpts).

In the repair's progress table the worst endpoint is a clock gate's SE pin in almost every row. One row has an SRAM
enable (``u_bitmap_window_3.u_sram.u_macro/ce_in``), which ``scan_en`` also holds off. None of the three sign-off
modes times the tree at that speed, because func and bist hold ``scan_en`` at 0 and shift runs at 10 ns. We checked
this with the timer on ``6_final.odb`` and ``6_final.spef`` with ``constraints/func.sdc`` at SS
(``flow/load_corner.tcl``, worst ``slack_max`` over each cell's outputs). 2,369 of the 2,381 tree SLVT cells lie on no
timed path there.

Global placement (``3_3_place_gp.log``) is timing driven, and its last timing pass ran ``repair_design`` for real
(iteration 182, not virtual) and kept 5.09% more cell area. It inserted 3,390 SLVT cells named ``rebufferN`` and
swapped 1,117 cells to SLVT, which raised the share to 6.12%. The ``scan_en`` tree it built held 2,180 of them. Port
buffering in the same step inserted 1,256 ``BUFx3_ASAP7_75t_SL`` buffers, of which 6 were still SLVT when the placer
was done. The clock-tree repair then removed 2,413 SLVT cells and swapped 1,425 back, so that step lowered the share
to 5.11% even though it made most of the routed SLVT cells. After global routing, ``repair_timing`` saw 44 failing
endpoints (worst -66.7 ps at ``u_offset_window_3.u_odd.u_macro/wd_in[56]``, then clock gates' SE pins). Before
detailed routing it sizes every cell for slack and area, most of them on paths that already met, and it resized 3,512
cells, 842 of them to another threshold. The floorplan's repair (``-sequence unbuffer,sizeup,swap,vt_swap``) swapped
138 synthesized SLVT cells back.

Repair names its inserted cells by prefix: ``rebuffer`` for buffers and inverters (6 at the floorplan, 3,390 at
global placement, 2,291 at the clock tree, 84 at global routing), ``remap`` for rebuilt logic (91 and 16) and
``input`` for port buffers (6). Of hold repair's 5,740 ``holdN`` buffers, 5 are LVT and 1 is SLVT.

By stage
--------

SLVT cells in each stage database of release 1.1's build, by kind. HB cells are the delay cells, and the last
column counts the SLVT cells in the fan-out of ``scan_en`` through combinational cells.

=================== ====== ===== ===== ====== ======== == ===== ===== ===================
database            cells  SLVT  share BUF    INV      HB logic flops ``scan_en`` tree
=================== ====== ===== ===== ====== ======== == ===== ===== ===================
1_synth             73,732 1,175 1.59% 16     411      0  470   278   1 of 35
2_floorplan         73,719 1,090 1.48% 18     327      1  466   278   6 of 46
3_3_place_gp        84,617 5,181 6.12% 1,420  2,486    0  997   278   2,180 of 3,434
3_4_place_resized   85,442 5,284 6.18% 1,437  2,571    0  998   278   2,180 of 3,434
3_5_place_dp        85,442 5,284 6.18% 1,437  2,571    0  998   278   2,180 of 3,434
3_place             85,442 5,284 6.18% 1,437  2,571    0  998   278   2,180 of 3,434
4_1_cts             89,592 4,579 5.11% 1,483  2,141    0  677   278   2,412 of 2,662
5_1_grt             91,982 4,784 5.20% 1,525  2,101    0  880   278   2,381 of 2,624
5_2_route           91,982 4,784 5.20% 1,525  2,101    0  880   278   2,381 of 2,624
5_3_fillcell        91,982 4,784 5.20% 1,525  2,101    0  880   278   2,381 of 2,624
5_4_route_repair    91,982 4,784 5.20% 1,525  2,101    0  880   278   2,381 of 2,624
6_final             91,982 4,784 5.20% 1,525  2,101    0  880   278   2,381 of 2,624
=================== ====== ===== ===== ====== ======== == ===== ===== ===================

Changes against the stage before, by instance name. A swapped cell kept its name and changed threshold. Steps
without a change are left out.

=================== ======= ======= ======== ========= ======= ======
step                R to SL L to SL inserted SL to R/L removed net
=================== ======= ======= ======== ========= ======= ======
floorplan repair    35      13      6        138       1       -85
global placement    806     311     3,396    378       44      +4,091
placement repair    102     2       0        1         0       +103
clock tree repair   440     311     2,382    1,425     2,413   -705
global route repair 116     289     100      172       128     +205
=================== ======= ======= ======== ========= ======= ======

Each routed SLVT cell was traced back to the stage from which it stayed SLVT.

=================== ========= ===== ===== ===== ===== ===== ===================
made SLVT by        how       SLVT  BUF   INV   logic flops ``scan_en`` tree
=================== ========= ===== ===== ===== ===== ===== ===================
synthesis                     471   0     78    115   278   0
floorplan repair    swapped   11    0     5     6     0     0
global placement    swapped   330   0     160   170   0     1
global placement    inserted  505   283   222   0     0     209
placement repair    swapped   13    1     11    1     0     0
clock tree repair   swapped   671   112   294   265   0     81
clock tree repair   inserted  2,278 1,010 1,194 74    0     2,055
global route repair swapped   405   72    97    236   0     18
global route repair inserted  100   47    40    13    0     17
total                         4,784 1,525 2,101 880   278   2,381
=================== ========= ===== ===== ===== ===== ===== ===================

By unit
-------

A cell whose name begins with a unit (``u_value_compactor.``) belongs to it. Only the flops and a few named cells
carry their unit, though. Synthesis numbers most of its logic (``_075494_``), and repair names its cells by
prefix. Every such cell takes the unit that most of the cells it drives belong to, or, where none of those has a
unit yet, the unit of the cells that drive it. The rule is applied in passes until a pass assigns nothing, so a
chain of buffers takes the unit at its far end, and a ``scan_en`` buffer takes the unit of the flops it enables.
Macros count as named cells. All SLVT cells but the 278 flops got their unit this way. One tie cell, which drives
only a port, reaches no unit.

===================== ====== ===== ====== =================== ================ ===============
unit                  cells  SLVT  share  ``scan_en`` tree    synthesis cells  synthesis SLVT
===================== ====== ===== ====== =================== ================ ===============
u_depth_walker        9,332  806   8.64%  341                 7,970            209
u_value_compactor     18,226 800   4.39%  479                 15,239           294
u_ingest_stager       13,493 743   5.51%  463                 8,606            24
u_offset_window_2     4,963  310   6.25%  100                 3,969            105
u_offset_window_0     4,500  301   6.69%  111                 3,869            65
u_offset_window_3     4,566  255   5.58%  89                  4,100            86
u_offset_window_1     4,619  244   5.28%  89                  3,959            93
u_bitmap_window_1     4,815  242   5.03%  135                 3,690            43
u_bitmap_window_0     4,800  224   4.67%  108                 3,704            49
u_bitmap_window_2     4,848  217   4.48%  93                  3,667            37
u_bitmap_window_4     4,523  182   4.02%  82                  3,990            72
u_value_window        4,408  170   3.86%  106                 3,230            3
u_bitmap_window_3     4,410  146   3.31%  82                  3,771            56
u_level_packer        1,915  72    3.76%  60                  1,757            20
u_axil_regs           1,578  44    2.79%  31                  1,306            1
u_slot_evaluator      634    16    2.52%  10                  566              11
u_reset_pipeline      73     10    13.70% 0                   104              6
u_mbist_controller    259    2     0.77%  2                   232              1
u_cfg_clock_divider   19     0     0.00%  0                   3                0
===================== ====== ===== ====== =================== ================ ===============

The routed figures come from ``6_final.odb`` and the synthesis figures from ``1_synth.odb``. Without the ``scan_en``
tree, ``u_depth_walker`` keeps the highest share of the large units (5.0%), followed by the offset windows (3.4% to
4.2%), and ``u_value_compactor`` falls to 1.8%. ``u_reset_pipeline`` has 10 SLVT cells in 73, none of them in the
tree.

Command
-------

Every figure above but the timer check comes from one run on the build folder of release 1.1, on two CPUs, in
about five seconds, which ``make slvt-trace THREADS=2 CPUS=13-14`` repeats on the flow's results.

The timer check was a single session on the same block with the project's ``flow/load_corner.tcl`` and a few lines
of its own, which are not kept in the project.

Not checked
-----------

We changed nothing in the layout, so it is not known how many SLVT cells the block keeps once ``scan_en`` is timed
as the sign-off modes time it. The timer check covered the func mode at SS only. Global placement's remove
buffers, port buffering, timing-driven repair and scan stitching share one database, so they are told apart by
cell names and the log alone. The comparison goes by instance name, so a cell that repair removed and made again
under the same name counts as swapped. The unit rule is a majority vote and can give a cell between two units to
either. We did not look into why synthesis maps 278 flops to SLVT, nor why the clock-tree repair's first sizing
pass took the failing endpoints from 1,760 to 6,008 before buffering brought them down.
