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

# Every layout step times and repairs against the sign-off's reading of the paths.
#
# The builder picks a threshold for the tree by itself unless it is given a list, and the pick
# changed from run to run, so the tree takes SLVT buffers alone, which gave the least latency and
# skew. A skew limit of 20 ps has the builder count its reserve for routing in (CTS-0911): the
# tree kept 31 ps after routing where -max_skew 0 ended at 37 ps. The repairs may rework a tree
# under a limit, but the SRAM clock branches of cts_finish.tcl are kept (runs/clock_02.rst).
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -buf_list {$(CTS_BUFFERS)}
# The routed block's last timing repair runs in the router's step (tools/routed_timing.tcl).
ROUTED_TIMING_SCRIPT = tools/routed_timing.tcl
LAYOUT_FLOW_ARGS = PNR_AIM=1 CTS_ARGS="$(CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(PROJECT)/$(ROUTED_TIMING_SCRIPT)
