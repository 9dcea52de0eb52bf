place_07: the grade's RTL changes, placed at 833 ps
===================================================

Each class that place_06 found was fixed at its cause in its own unit (levelgen plan, section Speed grade at 1.2
GHz), checked alone at placement, and then merged. Every run is ``make place report`` at 833 ps with scan flops,
clock gates, OCV and uncertainty in, ideal clocks, at SS. Every bench run gave the same figures throughout (rate
7.835, 100.8% of the cost model, 6,627 workload cycles, 5,131 BIST cycles), and synthesis of each merged RTL proved
equivalent to it without don't-care of unknowns.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS / TNS (ps)
     - worst path
   * - release 1.2 (place_06)
     - -100.2 / -5,533.5
     - ``s_ingest_tuser[3]`` to a slice's beat register
   * - (a) ingest kind register alone
     - -45.4 / -344.1
     - a value compactor path, none of the stager
   * - (c) walker child counts and leaf feed alone
     - -35.8 / -1,344.0
     - bitmap window 4, none of the walker
   * - (b) output queues alone
     - -141.2 / -15,838.6
     - walker and stager paths, none of the outputs
   * - (a) and (c), with the tuser region of route_05
     - -169.2 / -9,826.9
     - ``port_kind`` to a slice's beat register, 22 levels
   * - (a) and (c), without the region
     - -22.8 / -66.8
     - bitmap window 0's command queue count
   * - (a), (b) and (c)
     - -71.4 / -302.5
     - bitmap window 4's command queue count, 8 levels
   * - and the stream queue's late pop
     - -58.5 / -188.4
     - ``port_kind`` to a slice's beat register, 18 levels

The placed WNS moves by 20 to 50 ps between small changes of the netlist, so each class was judged by whether its
paths left the worst list, not by the block's WNS alone. The walker's paths (held close to the range queue, the
front registers to the setup queue and the value row) and the output ``tready`` loads are gone from every run after
their changes. The tuser region of route_05 held the new kind register beside the pins, 40 to 180 um from the slices
that read it, and cost 100 ps, so it was removed. The stream queue now works out its count and write pointer for
either pop and lets the late pop pick, as its head already did, which took the windows' command queue counts out of
the worst list.

Two cross-unit paths remain, in every run: the kind register to the slices' beat registers (-58.5 ps, with its last
three cells weak drivers on long wires) and the walker's header handshake (``range_pending`` through
``header_ready``, which also loads the walker's front registers, into the stager's header queue pointer, -42.9 ps).
