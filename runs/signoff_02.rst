signoff_02: whole sign-off run on route_03
==========================================

The sign-off command ran whole on the route_03 layout, from a checkout of ``0d5c58a`` (``signoff run
signoff/levelgen.toml -j 4 --record``, 74 minutes, with about 21 GB in use on the machine). The verdict was::

    SIGNOFF PASS levelgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the main figures to ``runs/signoff.csv`` and compared nothing, since this was the first recorded
run. Every later run is held within 2% of those figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_01 (route_02)
     - signoff_02 (route_03)
   * - setup slack, func and bist, SS / TT / FF
     - +56.4 / +175.7 / +238.0 ps
     - +27.2 / +175.7 / +243.6 ps
   * - hold slack, every mode, SS / TT / FF
     - +22.3 / +12.4 / +7.0 ps
     - +18.0 / +14.5 / +6.2 ps
   * - setup slack, shift, SS
     - +5.33 ns
     - +5.33 ns
   * - clock skew / latency at the registers (the command's count)
     -
     - 33.8 / 325.0 ps
   * - static drop, worst rail
     - 4.60% (VSS), failed
     - 2.27% (VSS, 15.9 mV), VDD 1.90% (13.3 mV)
   * - power, TT, workload on the final netlist
     - 195.5 mW
     - 195.8 mW, of which macros 144.3 mW
   * - cells after routing, cell area, utilization
     - 113,722, 17,438 um2, 59.4%
     - 111,936, 17,451 um2, 59.4%
   * - DRC violations in judged rules
     - 0
     - 0
   * - markers in the 14 rules that stock blocks break too, not judged
     - 67,857
     - 95,275
   * - router violations, LVS, antenna
     - 0, pass, no rules in the kit
     - 0, pass, no rules in the kit
   * - lines / branches covered
     - 99.7% / 99.2%
     - 99.7% / 99.2%
   * - mutants caught, all / control logic
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The worst setup path at SS runs inside bitmap tile 4, from ``u_bitmap_window_4.arriving_close`` to
``u_bitmap_window_4.u_command_queue.head[9]`` (+27.2 ps). The worst hold path at FF, in every mode, is also
there, from ``u_bitmap_window_4.left[9]`` to ``u_bitmap_window_4.written_beats[2]`` (+6.2 ps).

What the command left out or estimated, from its notes: the DRC deck ran on 119 of the die's 595 windows, the
command's own sample. The SRAMs are black boxes taken as their LEF pins in DRC and LVS, and ASAP7 has no LVS deck,
so the GDS's metal was traced to the cells' pins. Paths through the SRAMs and the SRAM power are estimates, since
their views are typical only and their power is only what Liberty and the specification's figures give. The
shift mode was not searched for crossings. The equivalence and RTL checks compared with ``scan_en`` and
``test_mode`` at 0, without the scan outputs, and 3 of 71,754 compare points in ``u_axil_regs.step_q`` rest on
20,000 random cycles rather than a proof.

The same five mutants survived as in signoff_01 (``runs/mutants_02.rst``).
