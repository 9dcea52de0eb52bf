place_02: placement of a fixed snapshot
=======================================

The RTL changed between synthesis and the equivalence reference in the first runs, so the files
were copied to a snapshot and the whole flow was run from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_01
     - place_02
   * - cells after placement
     - 99,639
     - 97,551
   * - utilization after scan and repair
     - 57.0%
     - 57.3%
   * - WNS, all paths
     - -470.8 ps
     - -388.8 ps
   * - WNS, register to register
     -
     - -334.7 ps

The port paths from ``rst_n`` still lead. Between registers the worst were
``u_bitmap_window_1.started`` to its output queue (16 cells, -334.7 ps) and
``u_ingest_stager.captured_last[32]`` to ``child_over_leaves[1]`` (18 cells, -331.4 ps).
