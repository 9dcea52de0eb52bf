signoff_06: release 1.1, make signoff with the release bars
===========================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of ``e610ebe`` (tag ``v1.1``) with an empty build
folder, at eight threads for the flow and ``-j 4`` for the sign-off command, on CPUs 0 to 13. The block was rebuilt
from the RTL to GDS and came out as route_11 again: its final DEF equals route_11's byte for byte. The sign-off
command took 128 minutes, 9 of them for the planted fault, and the flow to GDS about 3. The project's own checks ran beside the
planted fault's run on the same build folder, with the variables that ``make signoff`` gives them, so ``make
signoff`` found them up to date but for the drop check, which reads the command's report.

::

    PASS  faults       1 of 1 items passed, 519 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS levelgen: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars held with nothing open. The ``record`` check compared the figures with ``runs/signoff.csv``, which
the record run on route_11 wrote (``e610ebe``). Each of the 21 figures lay within its 2%, and the 18 that the record run renewed were equal; the timed endpoints, still 1.0's 145,454 in the file, were 145,679. The planted fault (``tests/faults/value_last_row.patch``,
moved to the gated compactor's lines) was caught::

    value_last_row: caught by bench:run/test=directed,ring_wrap: %Error: value_compactor.sv:1062: Assertion failed
    in levelgen_tb.dut.u_value_compactor.a_low_ready

The rtl check proved every compare point: its notes are only that it compared with ``scan_en`` and ``test_mode`` at
0 and without the scan outputs. In release 1.0 three compare points (``u_axil_regs.step_q[16]`` to ``[18]``) rested
on random cycles; the value count now takes the first empty lane instead of a population count.

Every own check passed, and ``make signoff`` ended with ``make signoff: PASS``::

    19 passed, 0 failed                                  (layout checks on the placed block)
    scan flush: PASS, 16 chains, 17 macros
    reset check: PASS
    PASS SLVT share: 5.2% of 91982 standard cells, limit 32%
    PASS hold-buffer area: 3.06% of the standard-cell area (470.07 of 15341.94 um2), limit under 10%
    VDD: 10.4 mV, 1.48% of the supply, limit 3%, PASS
    VSS: 11.1 mV, 1.59% of the supply, limit 3%, PASS
    bist check: PASS, 17 macros in 1 run, 5131 cycles
    make signoff: PASS

Figures: setup +23.1 ps at SS in ``func`` and ``bist``, +5.34 ns in ``shift``, hold +6.9 ps at FF, power 176.1 mW,
cell area 15,342 um2, 73,732 synthesized and 91,982 routed cells, static drop 1.48% on VDD and 1.59% on VSS, clock
skew 73.2 ps in the command's count (76.2 ps at SS in ``make clock-report``) with a mean latency of 353.0 ps at SS, and port skew 41.6 ps against 47.1 ps. The mutants caught 26 of 30 and 20 of 20, coverage was 99.7% of lines and 99.1% of branches, the DRC deck found no violation on its sample of 109 of 544 windows (97,024 markers in the 14 rules that stock blocks also break, not judged), and the final netlist was proved equal to the synthesized one in every output, register and macro input. ``runs/gating_02.rst`` sets them against release 1.0.
