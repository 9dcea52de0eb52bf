signoff_07: release 1.1's block again, with release 1.2's build
================================================================

Release 1.2 leaves 1.1's RTL, testbench, constraints and flow scripts as they are, and ``make signoff`` now signs off
1.1's block (``make base-signoff``) before the change (``make eco-signoff``). This run checked that 1.1 still signs
off unchanged. ``make base-signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of ``100f5a5`` with an empty build
folder, at eight threads for the flow and ``-j 4`` for the sign-off command, on CPUs 0 to 7. The commits after it up
to the release change only the patch, the change's scripts and the documents, none of 1.1's inputs.

The block was rebuilt from the RTL to GDS, and its final DEF equals route_11's byte for byte. The whole target took
110 minutes::

    PASS  faults       1 of 1 items passed, 485 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS levelgen: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make base-signoff: PASS

The release bars held with nothing open, and the planted fault was caught as in signoff_06
(``value_last_row``, by ``a_low_ready`` in ``+test=directed,ring_wrap``). Every own check passed: the layout checks
(19 of 19), the scan flush of all 16 chains, the reset check, cell mix (SLVT 5.2%, hold buffers 3.06%), the drop
check (VDD 1.48%, VSS 1.59%), the BIST run on the final netlist (17 of 17, 5,131 cycles), the clock report, the
views, the reports and the port report.

The figures equal signoff_06's: setup +23.1 ps at SS in ``func`` and ``bist`` and +5.34 ns in ``shift``, hold
+6.9 ps at FF, power 176.1 mW, cell area 15,342 um2, 91,982 routed cells, clock skew 73.2 ps and port skew 41.6 ps
in the command's count, mutants 26 of 30 and 20 of 20, coverage 99.7% of lines and 99.1% of branches, no DRC
violation on the deck's sample (97,024 markers in the stock blocks' rules, not judged). The command counted 145,679
timed endpoints against 1.0's 145,454 in the record, within its 2%.
