signoff_10: release 1.2 and release 1.1, make signoff with the release bars
==========================================================================

signoff_10 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``79824a4`` with an empty build folder, at
eight threads for the flow and ``-j 4`` for the sign-off command, on CPUs 0 to 7. ``signoff/pending`` was empty. Make
rebuilt release 1.1's block from the RTL to GDS, signed it off (``make base-signoff``), made the change on it
(``make eco``) and signed off the changed block (``make eco-signoff``), each with the project's own checks. The
whole target took 265 minutes and ended with ``make signoff: PASS``.

Both final DEFs equal the working tree's builds byte for byte: 1.1's block is route_11, and the changed block is
eco_02 (``runs/eco_01.rst``).

Release 1.1 (``signoff/levelgen.toml``)::

    SIGNOFF PASS levelgen: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make base-signoff: PASS

Its figures equal signoff_06's and signoff_07's: setup +23.1 ps at SS in ``func`` and ``bist`` and +5.34 ns in
``shift``, hold +6.9 ps at FF, power 176.1 mW, cell area 15,342 um2, 91,982 routed cells, skew 73.2 ps and port skew
41.6 ps in the command's count, 145,679 timed endpoints. The planted fault ``value_last_row`` was caught by
``a_low_ready`` in ``+test=directed,ring_wrap``.

Release 1.2 (``signoff/levelgen_eco.toml``)::

    PASS  frozen       7 of 7 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 920 s
    PASS  electrical   19 of 19 items passed, 2905 s
    PASS  slack        54 of 54 items passed, 2910 s
    PASS  gatesim      24 of 24 items passed, 5936 s
    PASS  drc          3 of 3 items passed, 6285 s
    PASS  mutants      2 of 2 items passed, 6405 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1047 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS levelgen-eco: 31 passed; not applicable: antenna, rebuilt, levels
    make eco-signoff: PASS

The command's figures for the changed block:

================================= ==========================================================================
figure                            release 1.2 (eco_02)
================================= ==========================================================================
frozen                            ports, pins, pin order, outline, placement, clock tree: 0 changes (the two
                                  new clock sinks listed); 20 cells added, 0 removed, 0 resized, 0 moved;
                                  52 nets rerouted
goals                             12 of 12: cells added 20 (at most 150), removed 0 (at most 20), nets
                                  rerouted 52 (at most 1,000), power 176.1 mW (at most 185), cell area
                                  15,344 um2 (at most 16,500), synthesized cells 73,281 (at most 88,000)
setup at SS                       +23.2 ps in ``func`` and ``bist``, +5.34 ns in ``shift``
setup at TT and FF                +157.2 ps and +228.2 ps in ``func`` and ``bist``
hold at SS, TT and FF             +19.2 ps, +11.5 ps, +6.9 ps in every mode
clock skew, port skew             73.2 ps, 41.7 ps (the command's count); clock slew 33.0 ps
timed endpoints                   145,691
electrical                        19 of 19 (slew, capacitance and fanout at every corner)
equivalence and rtl               final netlist equal to the patched RTL's synthesis, and the rtl check,
                                  both without don't-care of unknowns
bench and gatesim                 every run, the counter test in run 4 among them, on the RTL and on the
                                  synthesized and final netlists: 6,627 cycles, 7.835 pairs a cycle
                                  (0.979), 100.8% of the cost model, 5,131 BIST cycles
mutants, coverage                 26 of 30 (86.7%) and 20 of 20; 99.7% of lines, 99.1% of branches
faults                            ``value_last_row`` caught by ``a_low_ready`` in
                                  ``+test=directed,ring_wrap``; ``counter_clear_segment`` caught by run 4
                                  (``+test=phase,empty,malformed,rate,counter_clear``)
power, drop                       176.1 mW (macros 145.7 mW); drop 1.59% on the worse rail (11.1 mV)
drc, lvs                          no violation on the deck's sample of 109 of 544 windows (97,027 markers in
                                  14 rules that the stock blocks break too, not judged); LVS passed
routing                           0 router violations, signals on M2 to M7
================================= ==========================================================================

The project's own checks passed on both blocks. On the changed block: the layout checks (19 of 19), the scan flush of
all 16 chains (1,428 to 1,430 flops, 2,892 shift cycles, 34 macro enable pins held off), the reset check on the final
netlist, cell mix (SLVT 5.2% of 92,002 cells, hold buffers 3.06% of the cell area), the drop check (VDD 1.48%,
VSS 1.59%), the BIST run on the final netlist (17 of 17 in 5,131 cycles), the clock report, the reports, the port
report, the paths through the new cells and the hand-off views, whose LEF equals release 1.1's.

What this run did not cover: the DRC deck ran on the command's sample of windows, not the whole die. Power and drop
are estimates, since the SRAM views are typical only and their power is Liberty's and the specification's figure.
The counter test does not reach the batch counters' upper segment, which needs 2\ :sup:`20` batches.
