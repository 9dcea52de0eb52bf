eco_01 and eco_02: release 1.2's counter clear on 1.1's routed block
====================================================================

The change runs as ``make eco`` on release 1.1's routed block (``route_11``, rebuilt by make to the same bytes).
``flow/eco.tcl`` edits the netlist in the database, legalizes the new cells with every 1.1 cell locked, routes the
changed nets, puts fill back and writes ``6_1_fill.odb`` of the flow variant ``eco``. The flow's final report and GDS
merge then make ``6_final`` beside 1.1's. The whole stage takes about two minutes on eight threads. eco_01 was the first build (commit ``7d26d68``). The release
run signoff_08 found a slew miss on one of its nets, and eco_02 (commit ``08cdc87``) adds a repair round for the
changed nets. The patched RTL
(``eco/counter_clear.patch``) is synthesized only as the reference for equivalence.

What changed in the netlist
---------------------------

The local reset register ``u_axil_regs.clear_q`` drove a tree of 15 repeaters with 239 loads. The script sorts every
load by the registers that its logic reaches: 225 pins reach only counter registers, 13 reach only the other
registers on that reset (``command_seen_q``, ``soft_reset_request_q``, ``bist_start_q``, ``error_q[7:0]``,
``halt_q``) and one is the scan input of ``low_q[18]``. No pin reaches both kinds, which the script would have
stopped on. The tree becomes the counters' branch behind one new AND gate, and the 13 other pins move to
``clear_q`` or to a new inverter of it.

.. list-table::
   :header-rows: 1

   * - Cells
     - Job
   * - ``u_axil_regs.counter_clear_q$_DFF_P_`` (SDFHx1)
     - clear register on ``clk``, on ``clear_q``'s ungated leaf, after ``clear_q`` in its chain
   * - ``eco_command_pulse_gate`` (XNOR2x1), ``eco_counter_clear_gate`` (NOR3x1)
     - its next state, the write's pulse AND the captured bit, outside reset
   * - ``eco_counter_reset_gate`` (AND2x4)
     - the counters' branch: low while ``clear_q`` or the clear register is set
   * - ``eco_clear_q_inverter`` (INVx2)
     - ``clear_q`` of the other polarity, for the eight ``error_q`` pins and the clear gate
   * - ``u_axil_regs.counter_clear_write_q$_DFFE_PP_`` (SDFHx1)
     - capture of ``wdata[2]`` on ``clk_cfg``, on ``soft_reset_write_q``'s leaf, after it in its chain
   * - ``eco_clear_write_6`` to ``eco_clear_write_10`` (INVx1, BUFx2, AND2x2, AND3x1, AO21x1)
     - copies of the five gates of ``soft_reset_write_q``'s capture logic that depend on ``wdata[1]`` or on the
       register itself, with ``wdata[2]`` and the new register in their place
   * - ``eco_id_address_0``, ``_4``, ``_8`` (OR4x1), ``eco_id_address`` (OR3x1)
     - ``araddr`` is not 0
   * - ``eco_id_read_ready_gate`` (NOR3x1), ``eco_id_read_gate`` (AND2x2), ``eco_id_revision_gate`` (OR2x2)
     - an accepted ``ID`` read out of reset sets ``rdata_q[0]``

In eco_02 the repair round adds two buffers (``load_slew30383``, BUFx2, and ``load_slew30384``, BUFx3) on
``clear_q``'s own output, described below. The frozen check of the change's sign-off gave these figures against
``route_11``, with every kept item unchanged (ports, pins, pin order, outline, placement, clock tree but the two listed
sinks):

========================= ====== ======
figure                    eco_01 eco_02
========================= ====== ======
cells_added               18     20
cells_removed             0      0
cells_resized             0      0
cells_moved               0      0
nets_rerouted             52     52
========================= ====== ======

In eco_01 the script changed the pins of 50 nets and destroyed their wires. A comparison of the two DEFs' nets
finds 52 with other wiring: the router also reshaped two nets that the change did not touch (``_028925_`` and
``net687``), as it may move neighbours. In eco_02 the 52 nets are the script's 50 and the two repair nets, and no
other net moved. Fill was cleared within 6 um and 3 um of each new cell's first place and put back after routing. The
router's incremental run met 3 M2 spacing violations in its first iteration and none after the second.

Slew miss on clear_q's output
-----------------------------

In eco_01 the register ``clear_q`` (SDFHx1) drove, through its own output alone, the seven pins that stay with it
across the register block, where 1.1 had its repeater tree in between. The release run signoff_08 failed the slew
limit at SS on all nine pins of that net::

    FAIL  electrical   16 of 19 items passed, 2918 s
            fail slew/func/SS: 9 pins over; worst _115141_/B 0.448 ns (at most 0.32), u_axil_regs.counter_clear_q$_DFF_P_/SI 0.4431 ns (at most 0.32)

The script's own report of the paths had not shown it, since it gives slack alone. eco_02 adds a repair round to
the script: with every net outside the change held, it repairs slew, capacitance and fanout on the changed nets at
30% margin on the placement estimate, and the new buffers are legalized and routed with the other new cells. It
added the two buffers above. A partial sign-off on eco_02 (electrical, slack, frozen, routing and equivalence)
passed electrical 19 of 19, with nothing over the slew limit.

Paths through the new cells
---------------------------

``make eco-paths`` times the worst path through each new cell's output with the routed parasitics, on the
functional constraints. On eco_02 the tightest are the ``ID`` term at SS and at FF:

============================== ============= ============
cell                           setup SS (ps) hold FF (ps)
============================== ============= ============
``eco_id_revision_gate``       104.1         8.9
``eco_id_read_gate``           518.0         8.9
``eco_counter_reset_gate``     309.8         52.6
``counter_clear_q``            309.8         27.8
``counter_clear_write_q``      667.3         52.4
``eco_clear_write_7`` to 10    436.5         31.3
``load_slew30383``, ``30384``  370.5         61.7
============================== ============= ============

In eco_01 the counters' reset branch had 104.9 ps of setup at SS, with the slow edge from ``clear_q``; the buffer
takes that net's loads off and gives it 309.8 ps. The ``ID`` term's worst setup path ends at ``rdata_q[0]`` through
the read multiplexer, and its hold path is the register port's ``arvalid`` input, whose budget sets it. None of the
new cells has a timing exception.

Checks
------

``make eco-equiv`` proved the final netlists of eco_01 and eco_02 equal to the patched RTL without don't-care of unknowns (EQUIVALENT, exit
0). As a bad input, 1.1's final netlist against the same RTL ran out of its 1,800 s budget with no answer (exit 2),
which the rule takes as a failure. The project's own checks on the changed block passed: the layout check (19 of 19),
the scan flush through all 16 chains, the reset check on the final netlist, cell mix, BIST on the final netlist
(17 of 17 in 5,131 cycles), the clock report and the port report.

The reset check on a netlist is new. The RTL ties ``scan_out`` low, while the layout drives it from each chain's last
flop, which holds data without a reset value, so on the netlist ``scan_out`` is allowed to stay unknown and every
other output must be known. With ``m_level_tvalid``'s next state forced unknown in a copy of the netlist the check
fails.

Before and after
----------------

The figures come from the sign-off runs on each block, with 1.1's from ``signoff_07`` and 1.2's from ``signoff_09``
on eco_02, and the own checks.

======================================= ======================= =======================
figure                                  release 1.1 (route_11)  release 1.2 (eco_02)
======================================= ======================= =======================
setup, ``func`` and ``bist``, SS        +23.1 ps                +23.2 ps
setup, ``shift``, SS                    +5.34 ns                +5.34 ns
setup, every mode, FF                   +226.0 ps               +228.2 ps
hold, every mode, SS                    +19.2 ps                +19.2 ps
hold, every mode, FF                    +6.9 ps                 +6.9 ps
power (workload)                        176.1 mW                176.1 mW
cell area                               15,341.9 um2            15,344.5 um2
standard cells                          91,982                  92,002
flops                                   22,859                  22,861
hold buffers                            5,740 (3.06%)           5,740 (3.06%)
SLVT share                              5.2%                    5.2%
scan chains                             1,428 to 1,429 flops    1,428 to 1,430 flops
router violations                       0                       0
static drop, VDD and VSS                1.48%, 1.59%            1.48%, 1.59%
clock skew, the command's count         73.2 ps                 73.2 ps
wire length                             895,071 um              895,485 um
======================================= ======================= =======================

Setup at SS in ``func`` and ``bist`` reads 1.9 ps less in the timing report on eco_02 (20.94 to 19.07 ps; 18.47 ps
on eco_01). The worst path is the same ``s_ingest_tuser[0]`` to ``u_ingest_stager`` path as in 1.1, with the same
cells and delays from the port on. Its launch is the ingest budget counted from the port reference register, which
the constraints' ``at_mean_arrival clk`` takes as the register whose clock arrival, midway between early and late,
lies nearest the mean of all registers of ``clk``. Two registers lie within 0.01 ps of each other there: in 1.1
``u_bitmap_window_3.u_command_queue.g_gated.g_entry[0].word[6]`` (early 323.89 ps, late 382.24 ps at SS), and in
the change ``u_offset_window_0.staging_data[500]`` (early 322.02 ps, late 384.14 ps). Each register's own arrivals
are the same in both layouts to 0.01 ps (a trace session on both final databases with their parasitics, 24 December
2026); the two new flops and the changed loads moved the mean enough to swap the choice. The reference's late arrival
is 1.9 ps later, which the input budget's setup check loses and its hold check gains; no path's delay changed. The
sign-off command, which reads its own extraction, gave +23.1 ps for 1.1 and +23.2 ps for eco_02.
