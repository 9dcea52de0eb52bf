place_04: timing-driven global placement
========================================

place_03 placed the cells for wire length alone, and the register paths missed by up to 502 ps.
A trial with ``GPL_TIMING_DRIVEN=1`` (``make place FLOW_ARGS=GPL_TIMING_DRIVEN=1``) on the same
netlist met the core clock between registers, and it is now the flow's setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_03
     - place_04
   * - cells after placement
     - 97,444
     - 103,406
   * - cell area
     - 15,473 um2
     - 15,801 um2
   * - utilization after scan and repair
     - 57.3%
     - 57.9%
   * - SLVT share
     - 4.2%
     - 5.7%
   * - WNS, all paths
     - -502.4 ps
     - +26.3 ps
   * - WNS, register to register
     - -502.4 ps
     - +30.5 ps
   * - TNS
     - -394,978 ps
     - 0

The placer sized and buffered the late nets as it went (853 um2, 5.7%), the reset tree of
``core_release_q`` among them. The worst paths are now::

     26.3   8  s_ingest_tvalid                        u_ingest_stager.load_select[3]/D
     30.5  10  u_bitmap_window_0.half_written         u_bitmap_window_0.u_sram.u_macro/wd_in[192]
     34.7  21  u_depth_walker.front_first[0]          u_depth_walker.u_walker_setup_queue.head[6]/D
     36.1  22  u_ingest_stager.captured_first[41]     u_ingest_stager.child_over_lists[1]/D
     48.4  29  u_axil_regs.batch_in_q                 u_axil_regs.batches_in_q[31]/D

The trial also showed a fault in the scan stitching. Timing-driven placement first removes the
synthesis buffers, which left ``scan_out[15]`` on one tie net with ``s_axil_rresp[1]`` and
``s_axil_bresp[1]``. Stitching the chain onto that net drove both register-port outputs from the
last flop of chain 15::

    -405.7  4  u_bitmap_window_1.staging_data[205]  s_axil_rresp[1]

``flow/scan_stitch.tcl`` now gives each ``scan_out[k]`` a net of its own and keeps the tie for
whatever else reads it. With that, the whole CI run (``make check``) passed in 4 min 58 s:
every layout check, equivalence of the placed netlist with the RTL, and the early sign-off run.

These are figures before the clock tree, with ideal clocks, estimated wires, 28 ps of setup
uncertainty and 5% derates (10% on the SRAMs, whose views are typical only, so the SRAM paths
are estimates). Hold, the clock tree and routing were not run.
