signoff_08 and signoff_09: release 1.2's sign-off
===================================================

signoff_08 is ``make eco-signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``584835f`` with an empty build folder,
at eight threads for the flow and ``-j 4`` for the sign-off command, on CPUs 0 to 7. Make rebuilt release 1.1's block
to GDS (its final DEF equals route_11's), made the change (eco_01, equal to the first build of it) and ran the
change's sign-off configuration. The command took about 115 minutes::

    FAIL  electrical   16 of 19 items passed, 2918 s
            fail slew/func/SS: 9 pins over; worst _115141_/B 0.448 ns (at most 0.32), u_axil_regs.counter_clear_q$_DFF_P_/SI 0.4431 ns (at most 0.32)
    PASS  faults       2 of 2 items passed, 1041 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL levelgen-eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, levels

Everything but the slew limit passed with the release bars: the frozen check (18 cells added, none removed, 52 nets
rerouted), equivalence of the final netlist with the patched RTL's synthesis and the rtl check, both without
don't-care of unknowns, every mode at SS, TT and FF (setup +23.7 ps, hold +6.9 ps), DRC on the deck's sample and LVS,
the bench and the gate simulation of every run on the synthesized and final netlists, the counter test included,
mutants 26 of 30 (86.7%) and 20 of 20 on the patched RTL, coverage 99.7% of lines and 99.1% of branches, power
176.1 mW, drop 1.59% on the worse rail, and all 12 goals, the change's three targets among them. Both planted faults were caught: ``value_last_row`` by ``a_low_ready`` in
``+test=directed,ring_wrap``, and ``counter_clear_segment`` (every counter's middle segment keeps its count through a
clear) by run 4, which holds ``counter_clear``.

The slew miss is the output net of ``clear_q``, which the change left to drive its seven remaining loads across the
register block with no repeater (runs/eco_01.rst). The change's script gained a repair round for the changed nets,
which added two buffers (eco_02, at the commit that carries this record).

signoff_09 is the sign-off command on eco_02 with ``--only``, in two parts on the build folder of the working tree:
``electrical,slack,frozen,routing,equiv``, then every other check that the layout can change (size, placement, grid,
antenna, power, ir, drc, lvs, parasitics, corners, clocks, sdc, constrained, structure, macros, exceptions, gatesim,
rtl, crossings, goals). The checks of the RTL, the bench, the mutants, the coverage and the faults do not read the
layout and are signoff_08's. The first part passed::

    PASS  frozen       7 of 7 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  electrical   19 of 19 items passed, 963 s
    PASS  slack        54 of 54 items passed, 970 s

with 20 cells added, none removed, resized or moved, 52 nets rerouted, setup +23.2 ps at SS, hold +6.9 ps at FF,
no router violation. The second part passed every check that it ran: size, placement, grid, power (176.1 mW),
ir (1.59% on the worse rail), drc (no violation on the sample, 97,027 markers in the stock blocks' rules, not judged),
lvs, parasitics, corners, clocks (skew 73.2 ps, port skew 41.7 ps), sdc, constrained, structure, macros,
exceptions, gatesim (every run on the synthesized and final netlists), rtl and crossings; antenna had nothing to
judge::

    PASS  gatesim      24 of 24 items passed, 4078 s
    PASS  drc          3 of 3 items passed, 4577 s
    PASS  sdc          29 of 29 items passed, 5216 s
    ERROR goals        6 of 12 items passed, 0 s

Its goals check failed only for lack of figures that this part does not measure (the bench's and the frozen
check's); with the first part's figures the change's three targets hold (20, 0 and 52).

The project's own checks on eco_02 passed: the layout checks (19 of 19), the scan flush of all 16 chains, the reset
check on the final netlist, cell mix (SLVT 5.2% of 92,002 cells, hold buffers 3.06%), the BIST run on the final
netlist (17 of 17 in 5,131 cycles), the clock report (skew 76.2 ps at SS, as in 1.1), the port report, the paths
through the new cells and the views, whose LEF equals release 1.1's. The drop check on eco_02 reads signoff_09's
report: VDD 1.48%, VSS 1.59%. The reports of the changed block (``make eco-reports``), which failed in signoff_08
because the patched copy lacked the limits file, passed once the copy took ``signoff/`` as well. Release 1.2 was then not yet signed off as one run. The whole release run on eco_02 followed as ``signoff_10``
(``make signoff SIGNOFF_ARGS=--release``, ``runs/signoff_10.rst``), with SIGNOFF PASS.
