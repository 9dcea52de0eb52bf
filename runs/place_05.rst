place_05: local resets and shorter port-unit paths
==================================================

place_03 had shown the reset tree of ``u_reset_pipeline.core_release_q`` ahead of the logic of every unit (-502 ps with
wire-length placement). place_04 met the clock with timing-driven placement, but only because the placer rebuilt that
tree. Commits ``e13593f`` to ``82bb30e`` gave the stager, the level packer, the value path, the registers and the BIST
collars their own reset registers, set up the stager's offer choice a cycle ahead, sized headers in six-bit parts, and
registered the block's idle flag and the compactor's wide selects. The walker side keeps the shared reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_04 (``478eec0``)
     - place_05 (``82bb30e``)
   * - synthesized cells
     - 91,627
     - 96,383
   * - flops
     - 21,896
     - 22,856
   * - cells after placement
     - 103,406
     - 108,826
   * - utilization at the floorplan / after placement
     - 53.1% / 57.9%
     - 53.1% / 58.0%
   * - WNS / TNS, functional mode, SS, ideal clocks
     - +26.3 ps / 0
     - +24.8 ps / 0
   * - worst endpoint in the port units
     - +26.3 ps (``load_select``)
     - +40.5 ps (``s_ingest_tuser`` into the stager)
   * - scan chains
     - 1,368 to 1,369 flops
     - 1,428 to 1,429 flops

The worst paths are now all on the walker side::

     24.8  24  u_depth_walker.g_reader[0].u_list_reader.held_close   u_depth_walker.u_leaf_reader.u_range_queue.head[10]/D
     42.4  23  u_depth_walker.front_first[0]                         u_depth_walker.u_walker_setup_queue.head[7]/D
     43.8  15  u_bitmap_window_0.u_command_queue.head[16]            u_bitmap_window_0.u_output_queue.memory[0]/D

The bench gives the same figures (``inner_rate`` 7.835, ``model_cycles_pct`` 100.8) and ``bist_cycles`` 5,131, two
more for the registered compare. The gain is margin in the port units, bought with 5% more cells. The walker side's
local resets were not finished at this run.
