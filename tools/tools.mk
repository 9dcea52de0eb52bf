# Tools behind each step; the rest of the build names only these variables.

# Synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl

# Layout: the flow's OpenROAD steps and our own scripts run in laypnr
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -exit -no_splash -no_init -threads $(THREADS)

# Equivalence
EQUIVALENCE = eqcheck
REFERENCE = $(SYNTHESIS) ref
EQUIVALENCE_JOB = tools/equivalence.yaml.in

# Simulation
SIMULATOR = poppy sim

# Every layout step times and repairs against the sign-off's reading of the paths. The tree builder
# otherwise spends skew on timing and lets the repairs after it rework the tree, which moved the
# SRAM clocks that cts_finish.tcl had tapped: -max_skew 0 builds a balanced tree that later steps
# keep (runs/clock_01.rst).
#
# The builder otherwise picks a threshold for the tree by itself, and the pick changed from run to
# run (RVT once, with 372 ps of mean latency). The tree is built from SLVT buffers alone, which
# gave the shortest latency and the least skew at SS of the three thresholds (runs/clock_02.rst).
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0 -buf_list {$(CTS_BUFFERS)}
LAYOUT_FLOW_ARGS = PNR_AIM=1 CTS_ARGS="$(CTS_ARGS)"
