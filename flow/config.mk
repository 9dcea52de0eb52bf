# levelgen layout settings for OpenROAD-flow-scripts
# Paths count from the repository's root, which make passes as PROJECT.

export DESIGN_NAME = levelgen
export DESIGN_NICKNAME = levelgen
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT)/build/synth/levelgen.v
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export LEVELGEN_ALL_MODES = 1

# Libraries
# RVT is named first, since the platform takes the first threshold for ties, fill and taps.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

# Corners
# Every step times setup at SS and hold at FF. The SRAM views are typical only and serve both,
# with the 10% derate that the SDC puts on them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline is fixed for each release, so that a later fix cannot move it (doc/plan.rst, "Core
# size"). Release 1.1 sized it from the gated netlist with scripts/outline.py. Both die sides are
# whole multiples of 2.16 um, which is a whole number of rows and of M4 tracks, and the core sits
# one such step inside the die.
export DIE_AREA = 0 0 339.12 153.36
export CORE_AREA = 2.16 2.16 336.96 151.20
export PIN_ORDER_FILE = $(PROJECT)/flow/levelgen.pins
export FOOTPRINT_TCL = $(PROJECT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export MACRO_HALO = 1.5
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

# Power grid
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/layer_rc.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/layer_rc.tcl

# Routing layers
# Signals stay on M2 to M7. M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export SKIP_REPORT_METRICS = 1

# Clock tree
# The SRAM clock pins come off the tree before it is built and go back on a level above the
# registers. The SDC is read again on the built tree, so the port budgets count from the real
# clock arrival, and timing is repaired after that, in the hook.
export PRE_CTS_TCL = $(PROJECT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVELGEN_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5

# Routing
# Clock nets on M5 to M7, over the macros' blockages and clear of the crowded lower layers.
export MIN_CLK_ROUTING_LAYER = M5
