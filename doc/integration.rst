levelgen integration
====================

levelgen is a hard block of one Parquet column-writer lane, and the chip places eight of them, each beside its page
encoder. A lane takes row batches from the DMA through a NoC station on its ingest stream and sends level pairs and
compacted leaf values to its encoder on two output streams. It is flat, in ASAP7, with 17 SRAM macros, one core clock
and a register port on half that rate. The ports, registers and stream rules are in levelgen interface.

Release 1.3 is the 1.2 GHz speed grade: a core clock of 833 ps at SS and a register port at 1,666 ps, so the chip's
register bus runs at 600 MHz beside it. For the chip it changes the clock rates, the timing models, the power and the
ingest port's buffer, and nothing else at the block's edge: the outline, the pin positions and their order, the
supply pins and the port budgets are release 1.1's, the register map and the stream rules are release 1.2's, and the
hand-off LEF's outline, pins and supply pins must equal 1.1's. Inside, the output streams are driven from two-entry
queues (levelgen plan, section Speed grade at 1.2 GHz), which the ports show only as the same cycles as before. The
ingest port buffers six beats where release 1.2 buffered four, so ``s_ingest_tready`` can stay 1 for up to two more
beats when the windows are busy, and the stager offers value beats ahead of the others (levelgen plan, section Ingest
rate).

The sign-off command's whole run on the routed block route_26 (signoff_18) passed every check that applies, and the
project's own checks passed with the starting utilization left open (59.78% against the specification's 53%). The
release run of the command passed on route_24's block (signoff_16) and was not repeated on route_25 or route_26,
which differ from it in the value compactor's read schedule and in the width of the value window's row numbers. The
layout figures below are release 1.3's, from route_26 and signoff_18, except where a row names release 1.1's
route_11: the pin positions and supply straps, which the grade keeps equal to 1.1's.
Release 1.2 is commit ``79824a4``, release 1.1 ``e610ebe`` and release 1.0 ``a9fa14d``, and each builds and signs off
from its own checkout, release 1.2's views by ``make eco-views`` there.

Release 1.2
-----------

Release 1.2 added the counter clear (``CTRL`` bit 2, ``clear_counters``) and reads ``ID`` as 0x4C47_0101, whose low
byte is the revision. It was an engineering change on release 1.1's routed block, so for the chip it changed the
register map and nothing else, and its hand-off LEF was 1.1's file exactly. Software tells the releases apart by the
revision, since 1.1 ignores bit 2. The 1.2 base layers differ from 1.1's (20 new cells in free sites of the register
block's rows), so a chip that holds 1.1's GDS must take 1.2's in full. From release 1.3 on the clear is part of the
RTL.

Outline and pins
----------------

The die is 339.12 x 153.36 um (52,007 um2, 2.21:1) with the long edge south, and the core is 334.80 x 149.04 um,
2.16 um inside the die on every side. Both are whole multiples of 2.16 um, which is eight rows and 45 M4 tracks. The
abstract blocks every layer from M1 to M9 over the whole die, so the chip routes nothing across the block and reaches
it only at its pins.

Every signal pin is on M5, 0.024 um wide and 0.084 um deep at the die edge, and the pins of both edges sit at one
pitch of 0.240 um (five M5 tracks). The 1,173 stream pins run along the south edge in the page encoder's order, which
is ingest, levels and then values, with bit 0 westmost within each bus and the sideband after the data (``tdata``,
``tuser`` or ``tkeep``, ``tlast``, ``tvalid``, ``tready``). On the north edge ``clk`` sits at the middle, the scan
ports lie to its west and ``cfg_phase``, ``rst_n``, ``test_mode`` and ``scan_en`` to its east, and the register port
with ``irq`` is packed against the east end. The pin script centres the south pins and places them from the die width,
so pin k of the south edge, counted from ``s_ingest_tdata[0]``, lies at x = 28.908 + 0.240 k um. The table gives
pin centres, read from the routed DEF of route_11.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - x (um)
   * - ingest, ``s_ingest_*``
     - south
     - 519
     - 28.908 to 153.228
   * - levels, ``m_level_*``
     - south
     - 75
     - 153.468 to 171.228
   * - values, ``m_value_*``
     - south
     - 579
     - 171.468 to 310.188
   * - ``scan_in``, ``scan_out``, ``clk``, ``cfg_phase``, ``rst_n``, ``test_mode``, ``scan_en``
     - north
     - 37
     - 161.868 to 170.508, ``clk`` at 169.548
   * - ``s_axil_*`` in port order, then ``irq``
     - north
     - 107
     - 309.660 to 335.100

Clocks and resets
-----------------

``clk`` is the core clock, 833 ps at SS in release 1.3 (941 ps in releases 1.2 and earlier). The chip's clock
controller also drives ``cfg_phase``, which is high in the core cycle that begins at each rising edge of its own
register clock. That clock must run at exactly half the core clock: 600 MHz beside the 1.2 GHz grade, and 531.25 MHz
beside releases 1.2 and earlier. At 531.25 MHz beside a 1.2 GHz core, ``cfg_phase`` would slip 216 ps against the
register clock in every cycle. The block samples ``cfg_phase`` on
every rising edge of ``clk`` and opens a clock gate with it, so the register clock inside the block (``clk_cfg``)
rises on the next edge of ``clk`` after a sample of 1. That is the next rising edge of the chip's register clock. In
the example below ``cfg_phase`` is sampled 1 at edge 2, and ``clk_cfg`` rises at edge 3::

    clk rising edge                  0      1      2      3      4      5
    chip register clock                     rise          rise          rise
    cfg_phase, cycle from the edge   0      1      0      1      0      1
    clk_cfg                                 rise          rise          rise

``clk_cfg`` is high for the first half of every second core cycle (edges 1, 2 and 5 of ``clk``) and clocks only the
register port. The two clocks are synchronous and every path between them is timed. The divider has no reset, so
``cfg_phase`` must alternate in every cycle, during reset as well. The phase comes from the chip rather than from
inside the block because a reset released one cycle later on one side would otherwise put ``clk_cfg`` on the other
core edges. A register input that uses its 940 ps would then be captured one core period after its launch, before it
arrives.

The timing models give the insertion delay from the ``clk`` pin to the block's clock sinks, at the least input slew,
and the sign-off command counts a mean latency of 266.2 ps at SS with 29.1 ps of skew over the registers
(signoff_18; release 1.1: 353.0 and 73.2 ps). The port budgets count from the mean clock arrival at our registers,
so the chip's tree must clock the NoC station's and the encoder's registers at about that time, or take the
difference out of its share.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Run
   * - SS, 0.63 V, 100 C
     - 216.8
     - 295.2
     - views of route_26 (signoff_18)
   * - TT, 0.70 V, 25 C
     - 167.0
     - 238.4
     - views of route_26 (signoff_18)
   * - FF, 0.77 V, 0 C
     - 139.5
     - 209.3
     - views of route_26 (signoff_18)

Both resets are synchronous, and levelgen interface, section Resets gives what each clears and when the ports come
back.

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
   * - ``rst_n``
     - the port, active low
     - 8 cycles of ``clk`` (4 of ``clk_cfg``), with ``clk`` and ``cfg_phase`` running
   * - soft reset
     - writing 1 to ``CTRL.soft_reset``
     - set by the block, at least 4 cycles, until ``CTRL.soft_reset`` reads 0

Port budgets
------------

Every stream input is registered at the pin, and every stream output is driven from its queue's registers through
one 2:1 multiplexer. The budget is the part of the cycle that the chip's side may take, and it
is constrained as the maximum input or output delay, counted from the mean clock arrival at the block's registers. The
minimum delay is 0 on every port, so the block meets hold on its inputs with no delay outside, and the chip's side
must meet its own hold from the block's earliest output. The constraints take a BUFx2 (RVT) driving every input and a
load of 4 fF on every output, so a larger load or a weaker driver eats into the block's share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share (ps)
   * - ``s_ingest_*``, both directions
     - ``clk``, 833 ps
     - 425
   * - ``m_level_*``, ``m_value_*``, both directions
     - ``clk``, 833 ps
     - 360
   * - ``s_axil_*``
     - ``clk_cfg``, 1,666 ps
     - 940
   * - ``irq``
     - ``clk_cfg``, 1,666 ps
     - 833, half the period
   * - ``cfg_phase``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, 833 ps
     - 416.5, half the period
   * - every port in scan shift
     - ``clk``, 10 ns
     - 4,000, 40% of the period

The ingest inputs come from the NoC station's output registers. The station must keep each beat steady until it is
taken, send all beats of one batch before any beat of the next, and take ``s_ingest_tready``, which is registered,
within its 425 ps. The full rate of 8 leaf slots a cycle also needs the DMA to interleave a batch's segments in the
order that levelgen interface, section Rate, gives, which also states the bound on back-to-back batches. With the
segments sent one after another, the plan counts about 30 idle cycles of the value window's write port in a batch of
128 lists of 8 leaves, and about 6.4 leaves a cycle.

The page encoder takes both outputs and pairs them by batch, since every batch ends both streams with a ``tlast``
beat. Each ``tready`` loads only the select, count and valid registers of the block's output queue, and leaves the
encoder 360 ps, so the encoder must drive ``tready`` from a register near its pins. A skid buffer of one beat at each
encoder input lets it do so at the full rate. A value reaches the port within 6 cycles of its read from the value
window, not counting the cycles in which the port holds a beat with ``tready`` low. The compactor therefore sends
beats of fewer than 16 values in the middle of a batch, and the encoder must take a beat of any ``tkeep`` at any
point. The walker stops when either output is held, so the encoder must not hold one stream to wait for the other.
The testbench drives the two ``tready`` inputs independently at random, single-cycle drops included.

Power
-----

Both supplies leave the block as vertical M9 straps, 1.6 um wide and 21.6 um apart, which run the height of the core.
M8 and M9 carry nothing but the grid. The 16 pairs are centred on the core, on the 0.08 um M9 grid.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - x of strap k, k = 0 to 15 (um)
     - y (um)
     - Run
   * - VDD
     - 16
     - 7.60 + 21.6 k to 9.20 + 21.6 k
     - 2.151 to 151.209
     - route_11
   * - VSS
     - 16
     - 4.40 + 21.6 k to 6.00 + 21.6 k
     - 2.151 to 151.209
     - route_11

The static drop is limited to 3% of the 0.7 V supply (21 mV) on each rail, from the chip's supply down to the cells,
and the block's grid and the chip's grid above the M9 pins share it. The sign-off command feeds each net over all of
its M9 pins, so the chip must reach every strap. The drop was computed at 202.4 mW (TT, the workload's activity on
the final netlist at 833 ps), about 289 mA at 0.7 V, of which the macros take 165.3 mW in the sign-off command's count
(see Estimates). Release 1.2 drew 176.1 mW at 941 ps, and release 1.0 199.1 mW before the clock gates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, from its M9 pins
     - Left for the chip's grid
     - Worst point
     - Run
   * - VDD
     - 11.7 mV (1.68%)
     - 9.3 mV (1.32%)
     - ``u_value_window.u_lane_1.u_macro`` (302.908, 64.464)
     - route_26, sign-off ``ir`` (signoff_18)
   * - VSS
     - 12.7 mV (1.81%)
     - 8.3 mV (1.19%)
     - ``u_value_window.u_lane_3.u_macro`` (332.716, 64.08)
     - route_26, sign-off ``ir`` (signoff_18)

The plan aimed the block at about 2% and left the split to integration. Both rails stay within that aim, so the chip
has at least 1.19% for its own grid, and the worst point lies at the east end of the value window, where the four
register files draw most of the block's current.

Scan
----

Every flop is a scan flop, and the flops are stitched by location into 16 chains between ``scan_in[k]`` and
``scan_out[k]``. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` both 1. Each scan flop drives only its
inverted output and no link holds an inverter, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Run
   * - 2, 5, 7, 10, 13 and 15
     - 1,556
     - the same
     - route_26, ``make scan-flush`` (signoff_18)
   * - the other ten
     - 1,555
     - inverted
     - route_26, ``make scan-flush`` (signoff_18)

``test_mode`` holds the register clock's gate open, so ``clk_cfg`` follows every edge of ``clk`` and the register
port's flops shift with the rest. ``scan_en`` is the test enable of the 209 functional clock gates, so in shift every
gated flop sees every edge too, and in capture each gate follows its functional enable. The register port's 66 flops
lie together in chain 6, between flops on ``clk``. ``scan_en`` selects every flop's scan input and holds the chip,
write and read enables of all 17 macros at 0. The wrappers have no bypass, so in a capture cycle (``scan_en`` 0) the
macros run as in function, and a pattern generator must take their outputs as unknown. In functional use both inputs
must be 0.

The scan flush of the routed netlist shifted a pattern through all 16 chains and saw the 34 macro enable pins stay at
0 for 3,144 cycles (route_26). Shift timing at SS met with +5.42 ns and hold at FF with +4.1 ps (signoff_18, sign-off
``slack``).

Memory BIST
-----------

The BIST runs March C- with a solid and a checkerboard background on all 17 macros at once, at core speed, and is
driven entirely through the register port. The macros, their result bits and their positions are listed in levelgen
interface, section Memory BIST. A run goes as follows.

#. Write 0 to ``CTRL`` to stop ingest, and read ``STATUS`` until bit 0 (``idle``) is 1.
#. To be told of the end by ``irq``, set bit 8 (``bist_done``) in ``IRQ_ENABLE``.
#. Write 1 to ``BIST_CTRL``. ``STATUS`` bit 3 (``bist_running``) then reads 1, and ``ERROR`` bit 9 (``bist_refused``)
   stays 0. A refused start sets bit 9 and nothing runs.
#. Wait for ``irq``, or read ``BIST_STATUS`` until bit 1 (``done``) is 1.
#. Read ``BIST_STATUS``, ``BIST_PASS`` and ``BIST_FAIL``.
#. Write 0x100 to ``ERROR`` to clear ``bist_done``, which drops ``irq``, and write 1 to ``CTRL`` to take batches
   again.

.. list-table::
   :header-rows: 1

   * - Result
     - Every macro passed
     - Some macro failed
   * - ``BIST_STATUS``
     - 0x6 (``done`` and ``pass``)
     - 0x2
   * - ``BIST_PASS``
     - 0x0001_FFFF
     - the passing macros' bits
   * - ``BIST_FAIL``
     - 0
     - the failing macros' bits

The run takes 5,120 cycles of March C- on the 256-word macros and a few of pipeline. The testbench measures 5,131
cycles of ``clk`` (4.27 us at 833 ps) from the register write to ``irq``, on the RTL and on the routed netlist of route_26,
where all 17 macros passed. A stuck bit in any one macro fails exactly that macro's bit (``+test=bist_fault``). The
run resets the datapath when it ends, because it has overwritten the memories. A soft reset written during a run
waits until the run has ended.

Hand-off views
--------------

``make views`` writes the views into ``build/views``, and Implementation, section Hand-off views describes how each is
made.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Holds
   * - layout
     - ``levelgen.gds``, ``levelgen.def``
     - the routed block, with the SRAMs as empty cells, since the kit's macros have no layout
   * - abstract
     - ``levelgen.lef``
     - pins, and M1 to M9 blocked over the die
   * - netlist
     - ``levelgen.v``, ``levelgen_pg.v``
     - the routed netlist with its scan chains, and a copy with supply connections and every instance for LVS
   * - parasitics
     - ``levelgen_slow.spef``, ``levelgen_typical.spef``, ``levelgen_fast.spef``
     - one extraction for each corner, nominal RC as the sign-off command uses on this kit
   * - constraints
     - ``levelgen_func.sdc``, ``levelgen_bist.sdc``, ``levelgen_shift.sdc``
     - the functional, BIST and shift modes of the flat block, standing alone
   * - pin order
     - ``levelgen.pins``
     - the order of the pins on each edge, as the flow places them
   * - timing models
     - ``levelgen_slow.lib``, ``levelgen_typical.lib``, ``levelgen_fast.lib``
     - the functional mode at SS, TT and FF

The three SDCs are written from the block's constraints by ``flow/handoff_sdc.py``. They hold the clocks, 28 ps of
setup and 8 ps of hold uncertainty, derates of 0.95 and 1.05 on cells and nets and of 0.90 and 1.10 on the SRAMs'
arcs, the BUFx2 drivers and 4 fF loads, and the port budgets above as plain numbers taken from the routed block's
clock arrivals at SS. They source nothing, and every object that they name is in ``levelgen.v``. The functional SDC
holds each SRAM collar's BIST select register at 0, and the BIST SDC leaves it free, so that the paths from the
select through the collar into the macro, which a BIST run uses from its first operation, are timed at the core
clock. Each timing model is written from the functional constraints without the drivers, in a session of its own
with its corner's parasitics.

The chip adds the following.

- Its own derates and uncertainty on the timing models, which carry none of ours.
- Its constraints on the paths between the block's pins and its own registers, within the shares above.
- The two-cycle relation of the register port at the model. In the models the ``s_axil_*`` and ``irq`` arcs are
  related to ``clk``, because ``clk_cfg`` is made inside the block, so paths between the chip's register clock and
  these pins need a multicycle of 2 for setup and 1 for hold, or flat timing with ``levelgen_func.sdc``. This was not
  tried.
- The BIST and shift modes, which the models do not hold, from the flat netlist with ``levelgen_bist.sdc`` and
  ``levelgen_shift.sdc``.
- The SRAMs' layouts and their own timing and power views, when the chip has them.

Estimates
---------

Some figures rest on estimates, and some checks were not run. The table lists them with the run that made each
figure.

.. list-table::
   :header-rows: 1

   * - Item
     - What stands
     - Run
   * - SRAM timing
     - The macros' views are typical only and serve SS and FF alike, with 0.90 and 1.10 derates on their arcs
       (218 ps access, 50 ps setup and hold). Every path through a macro is an estimate.
     - signoff_18
   * - SRAM power
     - The sign-off command adds the specification's figure at 1.2 GHz (4.6 mW for each ``fakeram_256x64``, 6.8 mW
       for each ``fakeram7_64x256``, 5.7 mW for each ``fakeregfile_128x64``) on top of each macro's Liberty power. The
       macros then draw 165.3 mW against the specification's 93.6 mW, and the drop above is judged with that sum.
     - route_26, sign-off ``power`` (signoff_18)
   * - DRC
     - The deck ran on the sign-off command's sample of 109 of the die's 544 windows and found no violation in the
       judged rules. 99,168 markers in 14 rules that stock blocks also break were not judged, and the SRAMs were taken
       as their LEF pins.
     - signoff_18 on route_26
   * - LVS and antenna
     - ASAP7 has no LVS deck and no antenna rules. The GDS's metal was traced to the cells' pins.
     - signoff_18
   * - equivalence
     - The final netlist was proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0 and without the scan
       outputs: 695 outputs, the next states, clocks and resets of all 24,886 registers, and 2,509 macro inputs.
     - signoff_18
   * - scan
     - The flush ran without delays. No test patterns were generated and no fault coverage was measured. Capture at
       speed was not timed, since ``scan_en`` is constant in the functional and BIST modes, and the shift mode was
       not searched for crossings.
     - route_26, signoff_18
   * - static drop only
     - No dynamic drop or current density was judged.
     - signoff_18
   * - the cost model
     - A batch after the block has been idle pays its start-up in full, about 17 cycles at D = 1 to 32 at D = 4
       with no nullable level and up to 42 with every level nullable (levelgen interface, section Rate).
       Null lists that skip more child lists at one depth than about four times the batch's model cycles run at that
       depth's offset write rate, 139% of the model in a chain of null lists at D = 4. levelgen design review,
       section Deviations gives both, and the mixed workload runs at 100.4% of the model.
     - ``+test=workload``
   * - SRAM clock lead
     - Each SRAM has a repeated clock branch that clocks it ahead of its registers at SS for hold at the macro
       inputs: 29.1 ps on average at SS, from 19.3 to 39.4 ps, with no macro behind its registers. Hold at the
       macros' inputs is met by 21.1 ps or more at FF.
     - route_26 (``make clock-report``)
