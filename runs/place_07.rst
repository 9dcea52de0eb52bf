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

Two cross-unit paths remained after that: the kind register to the slices' beat registers (-58.5 ps, with its last
three cells weak drivers on long wires) and the walker's header handshake (``range_pending`` through
``header_ready``, which also loaded the walker's 840 front registers, into the stager's header queue pointer,
-42.9 ps). Each slice now keeps its offer candidates as one register, computed a cycle ahead, and its arrival win
flags indexed by the kind code, so the kind register picks only between the candidates' beat and the arriving beat
in one last 2:1 multiplexer (commit ``3141116``). The walker keeps ``!setups_pending && !freeze`` in three register
copies, one each for the stager's ready, ``batch_started`` and the front registers' take, with an assertion that
they agree, and the stager works out its queue for either value of the ready (commit ``3f31abb``).

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS / TNS (ps)
     - kind register to beats
     - handshake
     - worst path
   * - before (``3a8bb24``)
     - -58.5 / -188.4
     - -58.5
     - -42.9
     - kind register to a beat register
   * - slices' candidates and win flags (``3141116``)
     - -94.9 / -429.4
     - +122.8
     - +108 or more
     - bitmap window 0's command queue
   * - and the walker's ready copies (``3f31abb``)
     - -91.4 / -6,469
     - +29.4 (beat inputs +11.4 or more)
     - +94.5 or more
     - list reader 0 into its setup queue and window 0's output queue

Both classes left the worst list, but the block's WNS did not come within 5% of the period. What sets it now moves
from run to run: list reader 0, whose registers spread from about 28 to 260 um along the die, bitmap window 0's
command queue (-94.9 ps in one run, gone in the next), and a single beat bit into offset window 3's write data behind
a chain of small inverters. The placer's result moves by up to 150 ps on one path between netlists that differ in
a unit far away, and the stage before the tree repairs slew and load only, so the weak cells that it leaves on long
wires set the placed figure. The RTL freeze is therefore not declared yet. After the tree, the flow's repair closes
setup with margin (route_13: +35.0 ps at SS), and the sign-off command's slack check passed on route_13.
