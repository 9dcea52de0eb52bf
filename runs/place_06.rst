place_06: release 1.2's RTL placed at 833 ps
=============================================

The first trial placement of the 1.2 GHz grade ran release 1.2's function unchanged (commit ``0e9a7ae``, with the
layout constraints fixed as below), synthesized and placed at 833 ps with scan flops, clock gates, 5% OCV and 28 ps
of setup uncertainty, ideal clocks, at SS. It sorts the failing paths into the classes that the RTL has to fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_06
   * - synthesized cells / area
     - 73,476 / 12,020.7 um2
   * - flops
     - 22,861
   * - cells after placement / area
     - 82,998 / 14,388.8 um2
   * - utilization after placement
     - 57.9%
   * - SLVT share after placement
     - 8.7%
   * - WNS / TNS, functional mode, SS
     - -100.2 ps / -5,533.5 ps
   * - worst register-to-register path
     - -84.2 ps

The worst paths, by class::

    -101.2  12  s_ingest_tuser[3]                                   u_ingest_stager.g_slice[1].beaten[3]/D
     -76.0  16  u_depth_walker.g_reader[0].u_list_reader.held_close u_depth_walker.u_leaf_reader.u_range_queue.head[9]/D
     -66.6  22  u_depth_walker.front_first[0]                       u_depth_walker.u_walker_setup_queue.head[7]/D
     -56.8  22  u_depth_walker.front_first[0]                       u_depth_walker.value_row[7]/D
     -40.4  19  u_ingest_stager.captured_first[96]                  u_ingest_stager.group_borrow[18]/D
     -40.0  11  u_ingest_stager.decode_target[0]                    u_ingest_stager.stopped/D
     -20.1   9  u_offset_window_1.u_odd.fail_q                      u_axil_regs.rdata_q[3]/D

(a) The ingest sideband pins fan out to a register in every slice of the pin buffer, 12 levels from the pin. (c) The
walker side loses 76 and 67 ps in the 32-bit end compares between the held lists and the stack and the queues, as
the plan's review had foreseen from 1.1's placement at 941 ps. The stager's header sizing and its stop flag are close
behind. The output ``tready`` trees (b) do not show with ideal clocks, since their cost is the output clock gates'
early clock, which only the built tree gives them.

The layout constraints now time ``scan_en`` and ``test_mode`` over twelve core periods (the shift period). The first
tree built with them showed a hold miss of -8.96 ns at the scan enables of the register port's flops: the hold
multiplier had been counted in the capturing clock ``clk_cfg`` and the setup multiplier in ``clk``. Both now count in
the launching clock, ``set_multicycle_path -start``, and the next tree's repair met hold with nothing left over.

The flow's own repair closes this RTL at 833 ps after the tree (route_12 in runs/clock_01.rst), but by resizing
18,800 cells. The RTL changes of the grade remove the classes at their cause, so that the placed netlist comes within
5% of the period before any repair.
