Implementation
==============

levelgen is built flat in ASAP7 at the slow corner (0.63 V, 100 C) for an 833 ps core clock, the 1.2 GHz grade. This
page explains how the constraints, floorplan, power grid and scan chains follow from the plan,
and how to run each step. The tools behind each step are listed in ``tools/README.rst``.

Running the flow
----------------

Every step is a make target, and each one runs the steps before it when their inputs changed.
Outputs go to ``build/synth`` and ``build/flow``, and the layout of each stage is kept as a
database and as DEF.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis of the RTL in ``design.json``, with the cell count and threshold mix
   * - ``make pins``
     - the pin order file ``flow/levelgen.pins``, from the RTL's port list
   * - ``make floorplan``
     - die, macros, pins, scan flops, taps and power grid
   * - ``make place``
     - global placement, scan chains, repair, legal placement, and setup repair on the legal placement
   * - ``make report``
     - placed timing in the functional mode, and the checks that stop the flow
   * - ``make check-layout``
     - the placed block against the floorplan and scan targets
   * - ``make macro-exceptions``
     - path exceptions and timed paths at the SRAM macro pins in the functional and BIST modes, on the
       placed database or on ``MACRO_EXCEPTIONS_ODB``
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make early``
     - sign-off's early run on the placed DEF
   * - ``make scan-flush``
     - a shift simulation through every chain of the placed netlist
   * - ``make reset-check``
     - a four-state simulation of the RTL through the shortest ``rst_n``
   * - ``make cts``
     - clock tree, SRAM clock buffers, and timing repair on the built tree
   * - ``make route``
     - global routing with repair, detailed routing, timing repair on extracted wires, filler cells,
       and the repair of the router's last violations
   * - ``make final``
     - the final database, extracted parasitics, netlist and GDS
   * - ``make picture``
     - ``doc/layout.png`` and ``doc/congestion.png`` of the routed block
   * - ``make clock-report``
     - latency, skew, SRAM clock lead and hold buffers at SS, TT and FF
   * - ``make cell-mix``, ``make ir-check``, ``make bist-check``
     - SLVT share and hold-buffer area, IR drop per rail, and the BIST result per macro
   * - ``make slvt-trace``
     - SLVT cells of every stage database, by step, kind and unit
   * - ``make check``
     - everything that CI runs
   * - ``make signoff``
     - the block from RTL to GDS, the sign-off command in every mode and every check above

The flow uses eight threads, pinned to CPUs 0 to 7. ``THREADS`` and ``CPUS`` change both.

Release 1.2's change on release 1.1's routed block, with its patch, scripts, sign-off configuration and make
targets, stays at commit ``79824a4``. From release 1.3 on the change is part of the RTL.

Constraints
-----------

There is one SDC for each mode. ``func.sdc`` has the core clock and the register clock, the
derates, the drivers and loads, and the port budgets. ``bist.sdc`` reads it with the BIST select
registers left free. ``shift.sdc`` stands alone with the 10 ns shift clock.

``clk_cfg`` is created on the output of the divider's clock gate, with edges 1, 2 and 5 of
``clk``. It is high for the first half of every second core cycle, so paths between the two
clocks are timed over one core period in either direction. In shift mode ``test_mode`` holds
the gate open, and ``clk_cfg`` is a copy of ``clk`` at the gate's output. ``scan_en`` holds every functional clock
gate open in shift as well, and the timer passes no edge through a gate whose test enable is held at 1, so
``shift.sdc`` puts one generated clock of the shift period, ``clk_gated``, on the outputs of all of them. In the
functional and BIST modes ``scan_en`` is 0 and the gates' setup and hold checks on their enables are timed like any
other path.

Port budgets count from the mean clock arrival at the registers, through sign-off's procedure, so
that they stay right once the clock tree exists.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ps)
   * - ``s_ingest_*``
     - ``clk``
     - 425
   * - ``m_level_*``, ``m_value_*``
     - ``clk``
     - 360
   * - ``s_axil_*``
     - ``clk_cfg``
     - 940
   * - ``irq``
     - ``clk_cfg``
     - 833, half of 1,666
   * - ``cfg_phase``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 416.5, half of 833
   * - every port in shift mode
     - ``clk``
     - 4,000, 40% of 10 ns

The case analysis is the only kind of exception in the three sign-off files. Each SRAM wrapper's BIST select
register is held at 0 in the functional mode, where it never changes. ASAP7 flops drive only ``QN``, so the
constraint goes on that pin with the complement. The BIST mode sets ``free_bist_selects`` before it reads
``func.sdc`` and leaves the selects free. A select goes to 1 at the first operation of a run and back to 0 at its
end, and the macro takes its inputs at the next edge, so the path from the select through the collar multiplexer
into the macro is a one-cycle path that a run uses from its first operation on. With the selects free, the BIST mode
times it at the core clock together with both inputs of every multiplexer. No SRAM path has a false or multicycle
path, which ``make macro-exceptions`` checks on the layout.

The flow itself leaves ``test_mode``, ``scan_en`` and the BIST selects free (``LEVELGEN_ALL_MODES``), so that the
shift and BIST paths are timed and repaired along with the functional ones in one session. Because the chip changes
``test_mode`` and ``scan_en`` only while the shift clock runs, the flow times their paths as the shift mode does: a
4,000 ps input delay and twelve periods of ``clk`` (9,996 ps), counted in the launching clock with
``set_multicycle_path -start``, with the hold check left at the usual edge. This is a layout constraint alone. Timed
at the core period instead, ``scan_en`` had a 2,381-cell SLVT tree (``runs/slvt_trace.rst``); now it has 10 SLVT
cells (``runs/route_13.rst``).

``make macro-exceptions`` reads the database with the slow Liberty, once with ``func.sdc`` and once with
``bist.sdc``, each in a session of its own, and a mode passes when both of the following hold.

- No false path, multicycle path, minimum or maximum delay, disabled arc or clock group of the mode covers a path
  that ends at a macro input or starts at a macro output. The check reads the exceptions back from the timer and
  counts one as soon as each of its lists reaches some macro pin, so it errs towards a failure.
- Every register or port in the fan-in of a macro input (address, data, enables and masks, not the clock) has a
  timed path to each such pin that it reaches, captured by ``clk`` one period after its launch and without a path
  delay.

Some startpoints may have no path. In ``func`` these are the BIST-only registers, which are the select and command
registers of each collar and the controller's registers, because the held selects keep every collar on its
functional inputs. In both modes ``test_mode`` and ``scan_en`` may have none, since they are held at 0 there and the
shift mode times them. Tie cells hold some pins constant and start no path. Each mode writes its report to
``build/flow/reports/asap7/levelgen/base/macro_exceptions/``, and the target prints one line for each mode and then
``macro exceptions: PASS`` or ``FAIL``. A missing database, Liberty or SDC, a block without macro pins, or a session
that stops early is a failure. ``runs/checks_03.rst`` has the figures of the baseline placement.

Floorplan
---------

The die (339.12 x 153.36 um) and the core (334.80 x 149.04 um, one 2.16 um step inside it) are constants in
``flow/config.mk`` for release 1.1, derived in the plan (section Core size) by ``scripts/outline.py`` from the
synthesized netlist. Both sides are whole multiples of 2.16 um, which is eight rows and 45 M4 tracks, so that a
macro snapped to that grid keeps its pins on track. The outline was sized from the gated netlist before the scan
swap (53.2% of the core). Placement starts from the floorplan's database, with scan flops and tap cells, which fills
59.78% of the core in the grade (route_26). The same script
scales each window's channel from release 1.0's by the window's own cell area::

    python3 scripts/outline.py build/synth/count.txt --lef-dir $FLOW_HOME/platforms/asap7/lef \
      --netlist build/synth/levelgen.v --lib-dir $FLOW_HOME/platforms/asap7/lib/NLDM

Every macro has its pins on one vertical M4 edge, the west one in R0 and the east one in MY.
Macros therefore stand in facing pairs, MY to the west, with the window's logic in the channel
between them, and back to back with the next pair, two halos (3 um) apart. Halos are 1.5 um.

.. list-table::
   :header-rows: 1

   * - Row
     - Contents, west to east
     - Channel between the pins
   * - north, against the top of the core
     - bitmap windows 0 and 1, 2 and 3 as facing pairs, then window 4 with its pins to the
       east; the register block and BIST controller take the rest
     - 35.8 um
   * - middle, 36.7 um above the bottom of the core
     - offset windows 0 to 3, even word macro to the west, with 20.2 um channels; the value
       window's four lanes at the east end, as two facing pairs with 10 um channels and their
       tops one row step (2.16 um) above the offset tiles'
     - 20.2 and 10 um
   * - south band
     - port registers, stager, walker, evaluator and compactor
     -

If the core is too low for the 36 um south band, the middle row moves down against the north
row and the flow warns (FLW-0902). The same goes for the register block east of the bitmap row
(FLW-0901).

Pins
----

``flow/pin_order.py`` writes ``flow/levelgen.pins`` from the port list of ``rtl/levelgen.sv``.
The south edge carries the ingest, level and value streams in that order, bit 0 westmost in each
bus and the sideband after the data, 1,173 pins at the widest pitch in whole M5 tracks that fits
the die less 4 um at each end. On the north edge ``clk`` sits at the middle, with the scan ports
to its west and the other control inputs to its east, and the register port with ``irq`` is
packed against the east end, over the register block. Every pin is on M5.

Power grid
----------

The grid has M1 and M2 rails under the rows, M5 and M6 straps at 5.4 um for the cells, M7
straps of 0.416 um at 5.4 um that carry the stack up, M8 straps of 1.6 um at 10.8 um, and M9
straps of 1.6 um at 21.6 um, which are the block's supply pins. Each macro gets M5 straps at
2.7 um over its horizontal M4 supply bars. M7 and M8 were at twice these pitches until the
first whole sign-off run found 4.6% of drop at the value window's east corner
(run record route_03). On route_11 they give 1.48% on VDD and 1.59% on VSS (sign-off ``ir``), within the
plan's aim of about 2% for the block and the 3% limit. The M9 pairs are centred on the core from its width, on the
0.08 um M9 grid. The V6 arrays have a cut pitch of 0.34 by
0.08 um and the V8 arrays 0.114 um, since the default arrays break the cut spacing rules. M8 and M9 get the resistance of the
extraction rules (8.4 and 8.9 mohm/um), which the platform leaves out.

Signals use M2 to M7, and M8 and M9 carry power alone.

Placement
---------

Global placement is timing driven, with a target density of 0.62, and sizes cells and buffers
as it goes. Ports get buffers, and the repair step after the scan chains fixes slew,
capacitance and fan-out. On place_03 the timing-driven placer took the worst path between
registers from -502 ps to +31 ps for 6% more cell area (``runs/place_04.rst``).

That repair step sizes for slew and load only, and in the grade the cells that it left weak on long wires set the
placed timing, which moved by over 150 ps between netlists (``runs/place_07.rst``). Placement therefore ends with the
flow's own setup repair on the legal placement with estimated wires (its stage ``3_6_place_repair_timing``), and the
clock tree starts from that database. On route_20's netlist it took the placed WNS at SS from -231.6 to +32.8 ps in
10 s (``runs/route_21.rst``).

Scan
----

After the floorplan every flop is replaced by the ASAP7 scan flop of the same size and
threshold, and its scan enable is joined to ``scan_en``. After global placement the flops of
each clock are ordered in a serpentine over bands of ten rows, and that order is cut into 16
chains whose lengths differ by one flop at most. A chain never ends on the first stage of a
synchronizer. Each chain has a buffer at ``scan_in[k]`` and at ``scan_out[k]``, and the repair
step builds the ``scan_en`` tree. ``scan_out[k]`` moves to a net of its own, since the RTL's tie
net can also feed other constant outputs once placement has removed the buffers between them. ASAP7's scan flops drive only ``QN``, so every stage inverts.

Checks
------

The placed report (``flow/report_placed.tcl``) stops the flow on an unconstrained endpoint, a
constraint that matches nothing, a macro outside the core, off the grid, turned or overlapping
another's halo, a supply pin on no net, a broken supply net, or an illegal placement.
``scripts/check_layout.py`` then holds the placed DEF and ``flow/config.mk`` to the targets:
53% utilization at the start of placement (every instance of the floorplan DEF over the core),
1.5 um halos, macro orientation and channels, pin sides, order and pitch, 16 chains within 5% of
each other, and signals on M2 to M7. Its failing cases are kept in ``tests/``.

Scan flush
----------

``make scan-flush`` writes a netlist of the placed database, scan outputs included
(``flow/write_netlist.tcl``), and shifts a pattern through all 16 chains at once in the simulator,
with the kit's cell models and no delays. ``test_mode`` and ``scan_en`` are held at 1, ``rst_n``
at 1 and every other input at 0, and ``clk`` runs at the 10 ns shift period. Each chain's pattern
is made of 32-bit frames holding the chain's index, a frame count and a walking one, so a chain
that is crossed with another, shortened or looped can be told apart, and the run lasts twice the
longest chain plus 32 cycles, so every chain is filled and emptied.

``scripts/scan_flush.py`` takes each chain's flops and their order from the stitching report
(``scan_chains.txt``) and follows each scan input in the netlist back through buffers and
inverters to count the inversions. Every scan flop inverts, since it drives only ``QN``. The
output of a chain of n flops must then equal its input n cycles earlier, inverted when the count
of flops and inverters is odd, from cycle n to the end. Every ``ce_in``, ``we_in``, ``wen_in``
and ``ren_in`` of the 17 macros must be 0 at every sample and may not rise between samples.

The check prints one line for each chain and for the macro enables, and fails on a wrong bit, an
enable that rises, a missing input, a line it cannot read, a simulation that stops early or a
time-out (``SIMULATION_LIMIT``, 1,800 s). A failing chain is reported with the scan input, delay
and polarity that its output does follow, where one does. For example::

    chain 3: FAIL, 1369 flops, inverted, 88 of 1401 bits wrong from cycle 1370; scan_out[3] follows scan_in[5] after 1369 cycles, inverted

The kit has Verilog models for its RVT cells only, so the run folder gets copies renamed for the
LVT and SLVT cells. For the routed block the same target runs on another stage's database, which
needs its DEF beside it because make follows the DEF, for example
``make scan-flush SCAN_ODB=build/flow/results/asap7/levelgen/base/6_final.odb
SCAN_FLUSH_DIR=build/scan_flush_routed``.

Clock tree
----------

The tree is built with its wires estimated on M5 and routed on M5 to M7. It is built through the divider's gate
and the functional clock gates: a gate's clock pin is a point inside the tree and its flops are sinks, so the builder
balances the gated flops' insertion delay, gate and subtree included, with the ungated ones'. The tools' settings
(``tools/tools.mk``) give the builder SLVT buffers alone and a skew limit of 20 ps, which it counts with a reserve for
routing. Before the tree is built, ``flow/cts_prepare.tcl`` moves every clock gate to the centroid of its registers
and legalizes it (``runs/clock_02.rst``).

``flow/cts_prepare.tcl`` also takes the 21 clock pins of the 17 macros off the clock net, so the tree builder does not
put them on a macro branch of their own. After the tree, ``flow/cts_finish.tcl`` gives every macro a clock branch:
a buffer beside the driver of a tree net one to five levels above the register leaf nearest the macro, a repeater
every 60 um, and a buffer beside the macro's clock pins. The tap level, up to two more repeaters and the branch's
threshold are chosen for a lead nearest 30 ps at SS over the registers of that leaf. The macros' input pins need
about 50 ps of hold, and this lead covers most of it without hold buffers. The branch cells are kept from the later
repairs. The run with the pins hung straight onto the tree (``runs/route_01.rst``) slowed one branch and missed hold
by 87 ps, and a single buffer beside each macro on a long stub of a tree net slowed that net's registers by up to
16 ps (``runs/clock_02.rst``).

The hook then marks the tree as built, reads the SDC again, so the port budgets count from the
real clock arrival, and repairs setup and hold with both corners loaded (``CORNERS = slow fast``,
hold margin 5 ps).

``make clock-report`` reads the final database with its parasitics at SS, TT and FF in three
sessions (``flow/clock_report.tcl``) and writes ``clock_summary.txt``: latency and skew of each
clock over all its registers, how far each SRAM's clock leads or trails its registers, the hold
slack at the macros' inputs, clock pin slews, the hold buffers with their area, and the latency of the gated and
the ungated registers apart, with the skew across the two sets. A register counts as gated when a clock gate lies
on its clock net's way up to the port. It is written here
because the sign-off command counts the registers of one level only. ``CLOCK_STAGE=cts`` reports
the built tree before routing.

Routing
-------

Global routing repairs setup and hold once more at both corners, and detailed routing runs up to
64 iterations. The router's step then repairs timing once more on the routed block: it extracts the wires with the
platform's rules, repairs setup at SS with a 5 ps margin and hold at FF with the flow's 5 ps, routes the changed nets
again, and undoes a round that makes timing worse. On route_21 it took hold at FF from -2.2 to +7.3 ps with 147
buffers and left the router with no violation. The router can leave a few violations where a wire reaches a macro pin next to
the macro's own supply bar. ``flow/route_repair.tcl`` then takes the nets that the router's report
names, removes their wires and routes them again with everything else fixed. Its database
(``5_4_route_repair.odb``) replaces the router's as ``5_route.odb``. On route_02 the router left
three violations on one value lane pin, and the repair routed it clean in 10 s. A round that leaves violations is
followed by up to two more, which also reroute the nets of the standard cells within 1 um of each violation, and
the best database stands.

Reset check
-----------

``make reset-check`` simulates the RTL in four states from every register unknown
(``tb/reset_check_tb.sv``). ``rst_n`` is low from the start for exactly 8 rising edges of ``clk``,
the shortest pulse the interface allows, while ``clk`` and ``cfg_phase`` run and every other input
is held at a known value. For 64 cycles after the release it then checks that none of these
outputs has an unknown bit: ``s_ingest_tready``, ``m_level_tvalid``, ``m_level_tlast``,
``m_level_tkeep``, ``m_value_tvalid``, ``m_value_tlast``, ``m_value_tkeep``, ``irq``, the
AXI4-Lite outputs ``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``, ``rvalid`` and
``rresp``, and ``scan_out``. The RTL's assertions are held off until the release, because their
disable condition is itself unknown before the first reset. The run also fails if no output is
unknown at the start, since the check would then prove nothing.

Both checks have failing cases in ``tests/``. The scan flush runs there on a small generated
netlist of 16 short chains, once as it is, once with two chain links crossed and once with a macro
enabled in shift, and the reset check on a copy of the RTL without the reset of ``m_level_tkeep``.

Targets that sign-off does not measure
--------------------------------------

Four more targets read the routed block. Each prints one line a figure, fails on a figure over
its limit and on any input it cannot read, and has failing cases in ``tests/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it reads
     - Limit
   * - ``make cell-mix``
     - the final DEF and the LEFs, for the share of SLVT cells and the area of the hold buffers
       (instances named ``holdN``), against the hold buffer count in the tree and global route logs
     - SLVT at most 32% of standard cells, hold buffers under 10% of standard-cell area
   * - ``make ir-check``
     - the sign-off command's ``report.json``, for the static drop on VDD and on VSS
     - 3% of the supply on each rail
   * - ``make bist-check``
     - the testbench's BIST run on the final netlist (``BIST_NETLIST``, empty for the RTL)
     - every macro passes, with its bit in ``BIST_PASS``
   * - ``make clock-report``
     - the final database and parasitics at SS, TT and FF
     - none, a report (fails on a missing corner or section)

Filler, decap, tap and macro instances are left out of the cell counts.

Hand-off views
--------------

``make views`` writes the views that chip integration takes into ``build/views``, from the routed
database in ``VIEWS_RESULTS`` (the flow's results by default), so a new layout gives new views with
no other change. ``make signoff`` runs it too.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``levelgen.gds``
     - the flow's merged GDS, with the kit's cells. The three SRAM cells (17 instances) are there
       by name but empty, because the kit gives its fake SRAMs as LEF and Liberty only.
   * - ``levelgen.def``
     - the routed layout
   * - ``levelgen.lef``
     - the outline, the signal pins on M5 on their edges in the pin order, ``VDD`` (``USE POWER``)
       and ``VSS`` (``USE GROUND``) on their M9 straps, and every used layer blocked
       over the die, so the top reaches the block only at its pins
   * - ``levelgen.v``
     - the flat netlist, without fill, decap and tap cells
   * - ``levelgen_pg.v``
     - the flat netlist with supply connections and every instance, for the chip's LVS (decap
       cells hold devices)
   * - ``levelgen_slow.spef``, ``levelgen_typical.spef``, ``levelgen_fast.spef``
     - parasitics of each RC corner
   * - ``levelgen_slow.lib``, ``levelgen_typical.lib``, ``levelgen_fast.lib``
     - timing models of the functional mode at SS, TT and FF
   * - ``levelgen_func.sdc``, ``levelgen_bist.sdc``, ``levelgen_shift.sdc``
     - constraints of each mode for the flat netlist, standing alone
   * - ``levelgen.pins``
     - the pin order file that the layout was made from (``flow/pin_order.py`` writes it)

Every view is written from the same names. The routed database can hold a net named like a port
that it does not reach: the RTL's tie net that drives ``s_axil_bresp`` and ``s_axil_rresp`` is
called ``scan_out[0]``, while the port ``scan_out[0]`` hangs on ``scan_chain_out[0]``. Beside the
netlist, a SPEF or SDC would then put the tie net's wires on the port. Each session of
``flow/views.tcl`` therefore renames such a net (here to ``net_scan_out_0_``) before it writes
anything, and the parasitics are extracted from the views' own DEF.

Parasitics
~~~~~~~~~~

Sign-off extracts the final DEF in OpenROAD with the platform's rules (``rcx_patterns.rules``, whose
one model is index 0) and the platform's via resistances (``setRC.tcl``, with V9 taking V8's
6.3 ohm), and times SS, TT and FF on that one extraction. ASAP7 has one set of RC rules, so its
slow corner's maximum RC, its fast corner's minimum RC and the typical RC are all the same
nominal values. We extract each corner in the same way, in OpenROAD, with the rule model of each
corner set in ``flow/views.mk``, so the three files hold the same RC today and would part if the
kit gave corner models. On route_03 the slow SPEF came out equal, line for line below the header,
to the one that sign-off extracted for signoff_02. The layout tool's own extractor read 19% more
capacitance on the median net (5% to 50% between the 5th and 95th percentile) and about 2% less
resistance, which is why the views do not use it. No RC margin is in the files, so a chip that
wants one adds it.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's libraries and its corner's
SPEF loaded, because with several corners loaded the fast model takes the slow clock-to-output.
The session reads a copy of ``func.sdc`` without ``set_driving_cell``, which the model would
otherwise count into every arc, and the kit's operating conditions of the corner are added
after writing (``PVT_0P63V_100C``, ``PVT_0P7V_25C`` and ``PVT_0P77V_0C``). ``clk`` is the one clock
pin, with its minimum period, pulse widths and clock-tree insertion. The register port's arcs are
related to ``clk`` as well, since ``clk_cfg`` is made inside the block. Pins without any arc are
``test_mode`` and ``scan_en`` (held at 0), the unread ``s_axil_wdata[31:10]`` and
``s_axil_wstrb[3:2]``, and the constant ``s_axil_bresp`` and ``s_axil_rresp``. The scan and BIST
modes have no model.

The setup and hold checks and the minimum period are measured with the SDC's derates on the paths
inside the block. The derates moved the ingest setup check at SS by 23 ps. The minimum period
also holds the 28 ps setup uncertainty. The clock-to-output and clock-tree arcs carry no derate
and the port checks no uncertainty.

Port budgets
~~~~~~~~~~~~

``flow/handoff_sdc.py`` writes each mode's SDC from its file in ``constraints/``, with
``func.sdc`` written out in full inside the BIST file. Nothing is sourced, and each port budget
that the project's files count from ``at_mean_arrival`` becomes a number. Each mode's SDC is first
read on the routed block at SS as sign-off reads it, and the mean early and the mean late clock
arrival at the registers of each clock are taken (``flow/views.tcl``). The number is then the budget
plus the late arrival for an input's ``-max``, plus the early one for its ``-min``, and the budget
less the early arrival for an output's ``-max``, less the late one for its ``-min``. For example the
ingest inputs' 425 ps becomes ``-max 775.9`` where the mean late arrival is 350.9 ps. The
register port's delays on ``clk_cfg`` carry ``-source_latency_included``, since their numbers hold
the whole arrival from ``clk``. Without it the timer adds the arrival at the clock gate itself and
credits the clock path that the gate shares with the capturing register, which made those checks
39 ps looser than sign-off's. The file's header names its source and the arrivals used.

Read at SS on the routed block, the generated files give the port paths the slack of the
project's files to within 0.4 ps on inputs. On outputs they are 15 to 45 ps tighter, because the
reference pin of the project's files shares part of the clock path with the launching register
and the timer credits that.

The SDCs hold what the block was signed off with: 28 ps of setup and 8 ps of hold uncertainty on
every clock, derates of 0.95 and 1.05 on cells and nets and of 0.90 and 1.10 on the SRAMs' arcs,
the BUFx2 driver on every input and 4 fF on every output. The chip adds its own uncertainty and
derates to the models' delays and port checks, which carry none of these. It also gives the paths
between its register clock and the register port a multicycle of 2 for setup and 1 for hold
(``-end`` into the block, ``-start`` out of it), because the models relate that port to ``clk``.
A source latency that the chip puts on ``clk`` must be added to the register port's delays,
which count from ``clk``'s edge. The port numbers are right at SS only. At FF the registers' clock
arrives about 130 ps sooner (mean early arrival 168 ps against 298 ps), so read at FF the files
would be that much too loose on input hold and output setup, and the chip times TT and FF with the models or with its own numbers. Any RC margin
is also the chip's, since the SPEFs are nominal.

View check
~~~~~~~~~~

``scripts/views_check.py`` holds the views to each other and writes ``levelgen_views.txt`` only when
every point passes. The LEF's signal pins, the netlists' ports and each model's pins are compared
with the pin order file by name and direction. In the LEF, order means the pin order file's order
along each edge, and each pin must sit on that edge on M5. The netlists and models list their
ports in an order of their own, so they are compared as sets. The LEF must have its supply pins on
M9 and obstructions, and the DEF, the LEF and the GDS must have the same outline. Every GDS cell
without geometry fails unless it is one of the three SRAMs. Each model must be of its own corner
(library name, operating conditions, nominal voltage and temperature, and ``VDD`` against the kit's
library of that corner), have ``clk`` as its one clock pin, and have the same arcs as the others,
and its fast clock-to-output must be below the slow one. Each SDC must source nothing and hold
its port delays as plain numbers, and it is read on ``levelgen.v`` with the slow corner's cells
in a layout tool session (``scripts/views_sdc.tcl``). Any object that matches nothing, any error,
or a session that does not reach its end fails the check. ``tests/test_views.py`` shows each of
these failing on a bad view.
