place_03: registered reset, still one register for the whole block
==================================================================

After the reset was registered (``478eec0``), the whole flow ran as CI runs it (``make check``).
Every check passed: 18 of 18 layout checks, equivalence of the placed netlist with the RTL, and
the early sign-off run on the placed DEF. Timing did not.

::

    -502.4  17  u_reset_pipeline.core_release_q  u_offset_window_0.u_output_queue.head[65]/D
    -456.1  21  u_reset_pipeline.core_release_q  u_ingest_stager.load_select[0]/D
    -413.3  19  u_ingest_stager.beat_valid[2]    u_ingest_stager.beat_data[44]/D
    -314.7  14  u_bitmap_window_1.started        u_bitmap_window_1.u_output_queue.head/D
    -289.0  17  u_bitmap_window_1.started        u_bitmap_window_1.u_sram.u_macro/addr_in[4]

One register, ``core_release_q``, now drives the synchronous reset of about 21,000 flops, and
its paths take up to 21 cells, most of them the buffer tree. A copy of the release register in
each unit, as the plan's reset fan-out registers intend, would cut that tree to a few hundred
loads each. The ingest stager's beat select and the bitmap windows' ``started`` flag are the
longest paths between ordinary registers. These go to the RTL's authors with the report
``placed_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_02
     - place_03
   * - WNS
     - -388.8 ps
     - -502.4 ps
   * - TNS
     - -1,266,585 ps
     - -394,978 ps

Not run here: the clock tree, routing, hold, and any timing with extracted parasitics.
