signoff_04: make signoff on route_05, the fixed outline
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``a9b2567`` with an empty build folder, at eight
threads on CPUs 0 to 7 and ``-j 4`` for the sign-off command. It rebuilt the block from the RTL to GDS in about four
minutes, and the layout came out the same as route_05 (the same database checksum at every stage). The sign-off
command took 105 minutes::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS levelgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check then passed, and ``make signoff`` ended with ``make signoff: PASS``::

    PASS outline: die 352.08 x 159.84 um, core 347.76 x 155.52 um, ... long edge south
    PASS utilization: 53.22% of the core at the start, target 53%
    PASS chain lengths: 1428 to 1429 flops, spread 0.1%
    scan flush: PASS, 16 chains, 17 macros
    reset check: PASS
    PASS SLVT share: 1.9% of 112446 standard cells, limit 32%
    PASS hold-buffer area: 1.01% of the standard-cell area (175.92 of 17344.98 um2), limit under 10%
    VDD: 11.5 mV, 1.64% of the supply, limit 3%, PASS (worst at u_value_window.u_lane_3.u_macro (345.676, 68.784))
    VSS: 13.8 mV, 1.97% of the supply, limit 3%, PASS (worst at u_value_window.u_lane_3.u_macro (345.676, 68.4))
    bist check: PASS, 17 macros in 1 run, 5131 cycles
    make signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_02 (route_03)
     - signoff_04 (route_05)
   * - die, aspect
     - 347.76 x 162.00 um, 2.147:1
     - 352.08 x 159.84 um (56,276 um2), 2.203:1
   * - setup slack, func and bist, SS / TT / FF
     - +27.2 / +175.7 / +243.6 ps
     - +35.6 / +177.9 / +244.2 ps
   * - hold slack, every mode, SS / TT / FF
     - +18.0 / +14.5 / +6.2 ps
     - +21.6 / +14.6 / +8.2 ps
   * - setup slack, shift, SS
     - +5.33 ns
     - +5.37 ns
   * - clock skew / latency at the registers (the command's count)
     - 33.8 / 325.0 ps
     - 27.5 / 326.0 ps
   * - port skew at the port registers, SS
     -
     - 15.0 ps (limit 47.1 ps)
   * - static drop, VDD / VSS
     - 1.90% / 2.27%
     - 1.64% (11.5 mV) / 1.97% (13.8 mV)
   * - power, TT, workload on the final netlist
     - 195.8 mW, macros 144.3 mW
     - 199.1 mW, macros 145.6 mW
   * - cells after routing, cell area, utilization
     - 111,936, 17,451 um2, 59.4%
     - 112,446, 17,345 um2, 59.2%
   * - wire length
     - 934,412 um
     - 920,484 um
   * - DRC violations in judged rules, router violations
     - 0, 0
     - 0, 0
   * - markers in the rules that stock blocks break too, not judged
     - 95,275
     - 97,551
   * - lines / branches covered
     - 99.7% / 99.2%
     - 99.7% / 99.1%
   * - mutants caught, all / control logic
     - 86.7% / 95.0%
     - 86.7% (26 of 30, 1 more equivalent) / 100% (20 of 20)

The worst setup path at SS runs inside offset tile 2, from ``u_offset_window_2.u_fetch_queue.head[20]`` to
``u_offset_window_2.fetch_word[8]`` (+35.6 ps), through the fetch queue's head select into the word register at the
macro. At TT the worst is the ingest port path from ``s_ingest_tuser[2]`` to ``u_ingest_stager.g_slice[0].beaten[12]``
(+177.9 ps), which the south-band region of route_05 keeps short. The worst hold path at FF, in every mode, runs from
``u_offset_window_3.u_fetch_queue.head[20]`` to the scan input of ``u_offset_window_3.u_fetch_queue.memory[2][23]``
(+8.2 ps), a shift-path neighbour that the hold repair left at its margin.

Mutants
-------

The draw follows the RTL, so it changed with the re-read and the bounds of the closure work. The four survivors are
12 (the BIST command ending two cycles early, kept as in mutants_01), 14 (``datapath_idle`` reset to 0), 15 (the
``fill == 129`` compare) and 24, which is the same mutation of ``u_bitmap_window_3.next_usable`` as mutant 25 of
mutants_02. They are kept for the reasons given there, and the testbench was not changed for them. Mutant 99 of this
draw is a different mutation (``!output_full`` in the offset window's command ready) and was caught by the workload
run. The old mutant 99 (``last_row`` never written) is not in this draw; the ``ring_wrap`` run catches it in a probe
only.

Left out or estimated, from the command's notes: the DRC deck ran on 116 of the die's 576 windows (the command's
sample), the SRAMs are taken as their LEF pins in DRC and LVS and have typical-only timing views, ASAP7 has no LVS
deck (the metal was traced to the cells' pins), the workload's activity comes from a run without cell delays, and the
macros' power is what Liberty and the specification's figures give, so power and drop are estimates. The lock check compared the project with the locked limits, since the clone stood beside them.
