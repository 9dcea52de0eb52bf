# Hand-off views of the routed block for chip integration

# VIEWS_RESULTS takes the views from another run's results.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_ODB := $(VIEWS_RESULTS)/6_final.odb
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS := slow typical fast
VIEW_MODES := func bist shift
VIEWS := $(addprefix $(VIEWS_DIR)/,levelgen.gds levelgen.def levelgen.lef levelgen.v levelgen_pg.v levelgen.pins \
  $(foreach corner,$(VIEW_CORNERS),levelgen_$(corner).spef levelgen_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),levelgen_$(mode).sdc))

.PHONY: views views-check

views: $(VIEWS_DIR)/levelgen_views.txt
	@cat $<

# The check loads every SDC on the netlist with the slow corner's cells, and compares each model's
# corner with the kit's own library of that corner.
VIEWS_LIBERTY_DIR := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_CHECK_LIBERTY ?= $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEWS_LIBERTY_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(VIEWS_LIBERTY_DIR)/$(macro).lib)
VIEWS_KIT_CORNERS ?= slow=$(VIEWS_LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  typical=$(VIEWS_LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  fast=$(VIEWS_LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# The kit gives its fake SRAMs as abstracts alone, so their cells in the merged GDS hold no
# geometry, and the chip merges the memories' own layouts by these names.
VIEWS_EMPTY_CELLS ?= fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

# Releases from 1.3 on keep release 1.1's outline, pins and supply pins, so that the chip swaps views
# without replanning. VIEWS_ABSTRACT= leaves the comparison out.
VIEWS_ABSTRACT ?= flow/levelgen_abstract.txt

VIEWS_CHECK = python3 scripts/views_check.py $(VIEWS_DIR) --layout "$(PIN) $(LAYOUT)" \
  $(addprefix --liberty ,$(VIEWS_CHECK_LIBERTY)) $(addprefix --kit-corner ,$(VIEWS_KIT_CORNERS)) \
  $(addprefix --empty-cell ,$(VIEWS_EMPTY_CELLS)) --pin-layer M5 --supply-layer M9 \
  $(addprefix --abstract ,$(VIEWS_ABSTRACT))

$(VIEWS_DIR)/levelgen_views.txt: $(VIEWS) $(call stamped,scripts/views_check.py scripts/views_sdc.tcl $(VIEWS_ABSTRACT))
	rm -f $@
	$(VIEWS_CHECK) --out $@ > /dev/null

# The same check on whatever the folder holds, without rebuilding it
VIEWS_CHECK_ARGS ?=

views-check:
	$(VIEWS_CHECK) $(VIEWS_CHECK_ARGS)

# Netlists, DEF and abstract
$(VIEWS_DIR)/levelgen.v $(VIEWS_DIR)/levelgen_pg.v $(VIEWS_DIR)/levelgen.def $(VIEWS_DIR)/levelgen.lef &: \
  $(VIEWS_ODB) $(call stamped,flow/views.tcl)
	mkdir -p $(VIEWS_WORK)
	$(PIN) env ODB=$(VIEWS_ODB) NETLIST=$(VIEWS_DIR)/levelgen.v POWER_NETLIST=$(VIEWS_DIR)/levelgen_pg.v \
	  DEF=$(VIEWS_DIR)/levelgen.def LEF=$(VIEWS_DIR)/levelgen.lef $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/layout.log; exit 1)

# The GDS copy depends on the database rather than on 6_final.gds, whose rule in the Makefile
# would rebuild the block from the routed stage.
$(VIEWS_DIR)/levelgen.gds: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.gds $@

# The pin order file is the one that the layout was made from, so it is taken with the database and
# not through its own rule, which would date the layout.
$(VIEWS_DIR)/levelgen.pins: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp flow/levelgen.pins $@

# Parasitics, one extraction a corner
# OpenROAD extracts them from the views' own DEF with the rules and via values of sign-off, whose
# own extraction they then equal. The layout tool's extractor read 19% more capacitance on the
# median net. ASAP7's rules hold one model, which sign-off takes at SS, TT and FF alike.
EXTRACTION := openroad -exit -no_splash -no_init -threads $(THREADS)
RC_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules
RC_MODEL_slow := 0
RC_MODEL_typical := 0
RC_MODEL_fast := 0

$(VIEWS_DIR)/levelgen_%.spef: $(VIEWS_DIR)/levelgen.def $(call stamped,flow/extract.tcl)
	mkdir -p $(VIEWS_WORK)
	rm -f $@
	$(PIN) env LEFS="$(LAYOUT_LEFS)" DEF=$(VIEWS_DIR)/levelgen.def PLATFORM_DIR=$(VIEWS_PLATFORM) CORNER=$* RC_RULES=$(RC_RULES) \
	  RC_MODEL=$(RC_MODEL_$*) SPEF=$@ $(EXTRACTION) flow/extract.tcl > $(VIEWS_WORK)/extract_$*.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/extract_$*.log; exit 1)

# Timing models, one session a corner
# With several corners loaded, the fast model takes the slow clock-to-output. The models are
# written without the input driving cell, which write_timing_model would add to every arc.
$(VIEWS_WORK)/func_model.sdc: $(call stamped,$(FUNC_SDC))
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $(FUNC_SDC) > $@

$(VIEWS_DIR)/levelgen_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/levelgen_%.spef $(VIEWS_WORK)/func_model.sdc \
  $(call stamped,flow/views.tcl)
	rm -f $@
	$(PIN) env TIMING_CORNER=$* ODB=$(VIEWS_ODB) SPEF=$(VIEWS_DIR)/levelgen_$*.spef SDC=$(VIEWS_WORK)/func_model.sdc \
	  LIB=$@ PLATFORM_DIR=$(VIEWS_PLATFORM) $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/timing_$*.log; exit 1)

# Constraints for the chip
# Each mode's SDC is read on the routed block at SS for the mean early and late clock arrival at
# the registers of each clock, and the written copy holds its port delays as numbers from them.
$(VIEWS_WORK)/arrivals_%.txt: $(VIEWS_ODB) $(VIEWS_DIR)/levelgen_slow.spef \
  $(call stamped,constraints/%.sdc $(FUNC_SDC) flow/views.tcl)
	mkdir -p $(@D)
	rm -f $@
	$(PIN) env TIMING_CORNER=slow ODB=$(VIEWS_ODB) SPEF=$(VIEWS_DIR)/levelgen_slow.spef SDC=constraints/$*.sdc \
	  ARRIVALS=$@ PLATFORM_DIR=$(VIEWS_PLATFORM) $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/arrivals_$*.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/arrivals_$*.log; exit 1)

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/arrivals_$(mode).txt)

$(VIEWS_DIR)/levelgen_%.sdc: $(VIEWS_WORK)/arrivals_%.txt \
  $(call stamped,constraints/%.sdc $(FUNC_SDC) flow/handoff_sdc.py)
	python3 flow/handoff_sdc.py constraints/$*.sdc --arrivals $< --out $@
