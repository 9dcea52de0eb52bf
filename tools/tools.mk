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
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0
LAYOUT_FLOW_ARGS = PNR_AIM=1 CTS_ARGS="$(CTS_ARGS)"
