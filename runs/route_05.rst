route_05: the tuser decode held in the south band
=================================================

route_04 signed nothing off, but its port report showed 46 of the block's worst hundred setup paths at SS running
from ``s_ingest_tuser`` through the stager's kind decode to the slices' beat registers, the worst at rank 4 with
21.6 ps of slack. These registers had been pulled 40 to 60 um from the tuser pins towards the slices.

A region around every ingest port register (2,058 of them) in the south band had overflowed global routing on 2,774
gcell edges. route_05 holds only the 112 registers that the four tuser pins reach through at most three gates, with
the slices' beat registers, in an inclusive region 20 um either side of the pins and up to the middle row's halo
(``flow/port_regions.tcl``, sourced from the macro placement). Everything else is as in route_04.

=========================================== ============ ============
figure                                      route_04     route_05
=========================================== ============ ============
global route overflow (gcell edges)         25           66
router violations, after the repair stage   0            0
setup, worst, SS (own clock report)         +12.0 ps     +23.9 ps
hold, worst, FF (own clock report)          +8.2 ps      +8.0 ps
clock skew at the registers, SS / FF        30.0 / 25.5  26.9 / 21.2
setup into the macros, worst, SS            21.4 ps      26.4 ps
hold at the macro inputs, worst, FF         23.8 ps      24.8 ps
hold buffers                                2,389        2,168
port paths in the worst hundred             46           38
worst port path, rank and slack             4, 21.6 ps   17, 40.4 ps
=========================================== ============ ============

The port paths that remain among the worst hundred run from ``s_ingest_tuser[2]`` and ``s_ingest_tvalid`` into the
stager's beat and load-select registers, with 40.4 to 51.3 ps of slack. The worst hundred of the block now end at
51.3 ps, so these paths are in it because the rest of the block has closed as far, not because they miss. The extra
overflow lies at the region's edge and the router cleared it. Figures are from ``make clock-report`` and
``make port-report`` on the routed database. The whole sign-off on route_05 is recorded separately.
