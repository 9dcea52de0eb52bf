# levelgen build, from RTL to the placed block

PROJECT := $(CURDIR)
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/asap7/levelgen/base
REPORTS := $(FLOW_DIR)/reports/asap7/levelgen/base
LOGS := $(FLOW_DIR)/logs/asap7/levelgen/base

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_SOURCES ?= $(RTL)
NETLIST := $(SYNTH_DIR)/levelgen.v
FUNC_SDC := constraints/func.sdc
FLOW_SCRIPTS := $(addprefix flow/,pins.tcl scan_swap.tcl macros.tcl pdn.tcl layer_rc.tcl \
  write_def.tcl config.mk levelgen.pins)
CTS_SCRIPTS := $(addprefix flow/,cts_prepare.tcl cts_finish.tcl)

# FLOW_ARGS passes settings to the flow for a trial run, such as FLOW_ARGS=GPL_TIMING_DRIVEN=1.
FLOW_ARGS ?=

# Flops without a scan twin, scan flops and clock gates stay out of the flow's repairs. The
# platform sets this list itself, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

ORFS := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk PROJECT=$(PROJECT) WORK_HOME=$(PROJECT)/$(FLOW_DIR) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(DONT_USE)" $(LAYOUT_FLOW_ARGS) $(FLOW_ARGS)

.PHONY: all synth pins floorplan place report cts groute route final picture equiv early signoff-lock check-layout \
  scan-flush reset-check bench random-start test check signoff clean

all: place report

# Content stamps
# Each source that a rule reads is judged by a stamp holding its checksum, so that a fresh checkout
# with a kept build folder redoes nothing. A stamp is rewritten only when the checksum changes, and
# one that keeps its date keeps the stages after it up to date. The recipes are marked + to run under
# -n, -q and -t too, since make would otherwise take every stamp as remade.
STAMPS := $(BUILD)/stamps
stamped = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

# Files of a list kept in a variable, with a stamp of their names so that an added or dropped file
# counts as a change
stamped_list = $(call stamped,$($(1))) $(STAMPS)/$(1).names

$(STAMPS)/%.sum: % FORCE
	+@mkdir -p $(@D) && sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Without this rule the old stamp of a deleted source would pass as up to date.
$(STAMPS)/%.sum: FORCE
	+@echo "$*: source not found"; exit 1

$(STAMPS)/%.names: FORCE
	+@mkdir -p $(@D) && printf '%s\n' $($*) | cmp -s - $@ || printf '%s\n' $($*) > $@

# A stamp that only a pattern rule names would be deleted as an intermediate file, and its stage
# redone on every run.
.PRECIOUS: $(STAMPS)/%.sum $(STAMPS)/%.names

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(call stamped_list,SYNTH_SOURCES) $(call stamped,$(FUNC_SDC) $(SYNTHESIS_SCRIPT))
	mkdir -p $(SYNTH_DIR)
	$(PIN) $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(SYNTH_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 scripts/cell_count.py $(SYNTH_DIR)/cells.txt | tee $(SYNTH_DIR)/count.txt

# Pin order, from the RTL's port list
pins: flow/levelgen.pins

flow/levelgen.pins: $(call stamped,rtl/levelgen.sv rtl/levelgen_pkg.sv flow/pin_order.py)
	python3 flow/pin_order.py

# Floorplan: die, macros, pins, scan flops, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(call stamped,$(FUNC_SDC) $(FLOW_SCRIPTS))
	rm -rf $(RESULTS) $(REPORTS) $(LOGS)
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(PIN) env ODB=$(RESULTS)/2_floorplan.odb DEF=$(RESULTS)/2_floorplan.def $(LAYOUT) flow/write_def.tcl \
	  > $(LOGS)/2_def.log

# Placement: global placement, scan chains, repair and legal placement
# The flow's placement repairs slew and load only, and left weak cells on long wires that set the
# placed timing (runs/place_07.rst). Its stage 3_6_place_repair_timing repairs setup on the legal
# placement with estimated wires, and its database takes the place of 3_place.odb for the tree.
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.odb $(call stamped,flow/scan_stitch.tcl)
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	for stage in 3_3_place_gp 3_place; do \
	  $(PIN) env ODB=$(RESULTS)/$$stage.odb DEF=$(RESULTS)/$$stage.def $(LAYOUT) flow/write_def.tcl \
	    > $(LOGS)/$${stage}_def.log || exit 1; \
	done

# Clock tree, with timing repair on the built tree
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def $(call stamped,$(CTS_SCRIPTS) tools/tools.mk)
	$(ORFS) do-cts
	$(PIN) env ODB=$(RESULTS)/4_cts.odb DEF=$@ $(LAYOUT) flow/write_def.tcl > $(LOGS)/4_cts_def.log

# Global routing alone, to judge a change by its congestion and timing before detailed routing
groute: $(RESULTS)/4_cts.def
	$(ORFS) do-5_1_grt

# Global routing with repair and antenna diodes, detailed routing and filler cells
route: $(RESULTS)/5_route.def

# The router can leave a few violations at macro pins. route_repair.tcl routes the nets that
# its report names again, and its database takes the place of the router's.
$(RESULTS)/5_route.def: $(RESULTS)/4_cts.def $(call stamped,flow/route_repair.tcl $(ROUTED_TIMING_SCRIPT))
	$(ORFS) do-route
	$(PIN) env PROJECT=$(PROJECT) ODB_IN=$(RESULTS)/5_3_fillcell.odb ODB_OUT=$(RESULTS)/5_4_route_repair.odb \
	  DRC_REPORT=$(REPORTS)/5_route_drc.rpt DRC_REPORT_OUT=$(REPORTS)/5_4_route_repair_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) flow/route_repair.tcl > $(LOGS)/5_4_route_repair.log 2>&1 \
	  || (tail -20 $(LOGS)/5_4_route_repair.log; exit 1)
	cp $(RESULTS)/5_4_route_repair.odb $(RESULTS)/5_route.odb
	$(PIN) env ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT) flow/write_def.tcl > $(LOGS)/5_route_def.log

# Final database, extracted parasitics, netlist and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.def $(call stamped,flow/layer_rc.tcl)
	$(ORFS) do-finish
	$(ORFS) do-gds

# Placed timing at the slow corner in the functional mode, and the flow's own checks
report: $(REPORTS)/placed_summary.txt

# A constraint that matches nothing fails here as well as in the report's own checks.
$(REPORTS)/placed_summary.txt: $(RESULTS)/3_place.def $(call stamped,flow/report_placed.tcl $(FUNC_SDC))
	$(PIN) env RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT) flow/report_placed.tcl > $(LOGS)/placed_report.log 2>&1 \
	  || (tail -30 $(LOGS)/placed_report.log; exit 1)
	! grep -E "WARNING STA-[0-9]+\].* not found" $(LOGS)/1_synth.log $(LOGS)/placed_report.log
	cat $@

# SLVT cells of every stage database, by step, kind and unit (runs/slvt_trace.rst)
.PHONY: slvt-trace
slvt-trace: $(RESULTS)/6_final.gds
	$(PIN) env RESULTS=$(RESULTS) $(LAYOUT) flow/slvt_trace.tcl

# Pictures of the routed block and of the global router's congestion
picture: doc/layout.png doc/congestion.png

# The picture is drawn large, where every cell shows, and scaled down with ImageMagick.
doc/layout.png: $(RESULTS)/6_final.gds $(call stamped,flow/picture.tcl)
	env DEF=$(RESULTS)/6_final.def IMAGE=$(realpath $(BUILD))/layout_large.png \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -gui flow/picture.tcl > $(LOGS)/picture.log 2>&1
	/usr/bin/magick $(BUILD)/layout_large.png -resize 1000x -colors 64 $@

doc/congestion.png: $(RESULTS)/6_final.gds $(call stamped,scripts/congestion_map.py)
	python3 scripts/congestion_map.py --def $(RESULTS)/4_cts.def --report $(REPORTS)/congestion.rpt \
	  $(addprefix --lef ,$(filter %fakeram_256x64.lef %fakeram7_64x256.lef %fakeregfile_128x64.lef,$(LAYOUT_LEFS))) \
	  --svg $(BUILD)/congestion.svg --png $@

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/equiv/passed

include tools/equivalence.mk

# Sign-off: constraints and taps of the placed block, and the RTL's own checks with mutants
early: $(RESULTS)/3_place.def
	signoff run signoff/levelgen.toml --early $(RESULTS)/3_place.def

signoff-lock:
	signoff run signoff/levelgen.toml --only lock,design,bench,mutants,coverage

# Scan flush through every chain of the placed netlist. SCAN_ODB and SCAN_FLUSH_DIR take it to
# another stage's database.
SCAN_FLUSH_DIR ?= $(BUILD)/scan_flush
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SCAN_FLUSH_DIR)/levelgen.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt

scan-flush: $(SCAN_FLUSH_DIR)/passed
	@cat $(SCAN_FLUSH_DIR)/result.txt

# Each stage writes its DEF after its database, and only the DEF has a make rule.
$(SCAN_FLUSH_DIR)/levelgen.v: $(SCAN_ODB:.odb=.def) $(call stamped,flow/write_netlist.tcl)
	mkdir -p $(@D)
	$(PIN) env ODB=$(SCAN_ODB) NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)

# Four-state reset check of the RTL
RESET_CHECK_DIR ?= $(BUILD)/reset_check
RESET_SOURCES ?= $(RTL)

reset-check: $(RESET_CHECK_DIR)/passed
	@cat $(RESET_CHECK_DIR)/result.txt

# Every bench run in the simulator, four-state and from random start states
BENCH_DIR ?= $(BUILD)/bench
RANDOM_START_DIR ?= $(BUILD)/random_start

bench: $(BENCH_DIR)/passed

random-start: $(RANDOM_START_DIR)/passed

include tools/simulation.mk
include flow/clock_report.mk
include scripts/checks.mk
include flow/views.mk
include flow/reports.mk
include flow/port_report.mk
include flow/macro_exceptions.mk

LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(LEF_DIR)/$(macro).lef)

# An item that signoff/pending names (layout-ITEM) is still checked, and prints OPEN while it fails.
check-layout: $(REPORTS)/placed_summary.txt
	python3 scripts/check_layout.py --def $(RESULTS)/3_place.def --floorplan-def $(RESULTS)/2_floorplan.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --pins flow/levelgen.pins --config flow/config.mk --pending signoff/pending

test:
	python3 -m pytest -q -p no:cacheprovider tests

# Whole sign-off: the block from RTL to GDS, the sign-off command in every mode and the project's
# own checks. Every check runs even when an earlier one fails, and the target fails unless the
# verdict is SIGNOFF PASS and every own check passes.
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/levelgen
SIGNOFF_CHECKS := check-layout scan-flush reset-check cell-mix ir-check bist-check clock-report views reports port-report \
  macro-exceptions

signoff: final picture
	rm -f $(BUILD)/signoff_failed.txt
	$(PIN) signoff run signoff/levelgen.toml -j $(SIGNOFF_JOBS) -D layout=$(RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  || echo "sign-off command: exit $$?" >> $(BUILD)/signoff_failed.txt
	python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	  sys.exit(0 if verdict == "PASS" else f"sign-off command: SIGNOFF {verdict}")' $(SIGNOFF_OUT)/report.json \
	  2>> $(BUILD)/signoff_failed.txt || true
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_ODB=$(RESULTS)/6_final.odb SCAN_FLUSH_DIR=$(BUILD)/scan_flush_final \
	    IR_REPORT=$(SIGNOFF_OUT)/report.json MACRO_EXCEPTIONS_ODB=$(RESULTS)/6_final.odb \
	    MACRO_EXCEPTIONS_DIR=$(REPORTS)/macro_exceptions_final || echo "$$check: failed" >> $(BUILD)/signoff_failed.txt; \
	done
	@if [ -s $(BUILD)/signoff_failed.txt ]; then echo "make signoff: FAIL"; cat $(BUILD)/signoff_failed.txt; exit 1; fi
	@echo "make signoff: PASS"

# Everything CI runs
check: test signoff-lock place macro-exceptions report check-layout equiv early scan-flush reset-check

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/equiv $(BUILD)/signoff $(BUILD)/scan_flush $(BUILD)/scan_flush_final \
	  $(BUILD)/reset_check $(BUILD)/bist_check $(BUILD)/views
