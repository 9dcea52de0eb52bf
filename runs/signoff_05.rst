signoff_05: release 1.0, make signoff with the release bars
===========================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of ``a9fa14d`` (tag ``v1.0``) with an empty build
folder, at eight threads on CPUs 0 to 7 and ``-j 4`` for the sign-off command, on a machine that had been replaced
since signoff_04. The block was rebuilt from the RTL to GDS in about four minutes and came out as route_05 again: the
project's timing report gave the same +23.93 ps at SS, and every figure that the command records equals
signoff_04's. The sign-off command took 129 minutes, 18 of them for the planted fault, and the own checks 7::

    PASS  faults       1 of 1 items passed, 1105 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS levelgen: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars held with nothing open (``release`` true in the command's report, no check left unrun). The
``record`` check compared 19 figures with ``runs/signoff.csv`` and found each equal to the recorded value, inside the
2% that it allows. The planted fault of faults_01 was caught by the same assertion as before::

    value_last_row: caught by bench:run/test=directed,ring_wrap: %Error: value_compactor.sv:944: Assertion failed
    in levelgen_tb.dut.u_value_compactor.a_low_ready

Every own check then passed, and ``make signoff`` ended with ``make signoff: PASS``::

    19 passed, 0 failed                                  (layout checks on the placed block)
    scan flush: PASS, 16 chains, 17 macros
    reset check: PASS
    PASS SLVT share: 1.9% of 112446 standard cells, limit 32%
    PASS hold-buffer area: 1.01% of the standard-cell area (175.92 of 17344.98 um2), limit under 10%
    VDD: 11.5 mV, 1.64% of the supply, limit 3%, PASS
    VSS: 13.8 mV, 1.97% of the supply, limit 3%, PASS
    bist check: PASS, 17 macros in 1 run, 5131 cycles
    make signoff: PASS

The view check read the three timing models, each written in a session of its own corner. Their clock-to-output
at the first table point differs by corner as the libraries do, so the fast model does not carry the slow delays::

    corner   conditions       clk->q min  max
    slow     PVT_0P63V_100C        505.7  554.0
    typical  PVT_0P7V_25C          358.6  384.4
    fast     PVT_0P77V_0C          274.4  289.1

The figures are those of signoff_04 (``runs/signoff_04.rst`` and ``runs/reports_04.rst``): setup +35.6 ps at SS in
``func`` and ``bist``, +5.37 ns in ``shift``, hold +8.2 ps at FF, static drop 1.64% and 1.97%, 199.1 mW, 112,446
cells. The command's notes were the same as in signoff_04. Among them, 3 of 71,763 compare points of the RTL check
(``u_axil_regs.step_q[16]`` to ``[18]``) rest on 20,000 random cycles rather than a proof, the DRC deck ran on its
sample of 116 of 576 windows, and SRAM timing and power rest on typical-only views and estimates.
