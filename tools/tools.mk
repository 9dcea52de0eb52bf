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

# Every layout step times and repairs against the sign-off's reading of the paths
LAYOUT_FLOW_ARGS = PNR_AIM=1
