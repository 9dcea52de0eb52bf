# Hand-off views of the routed block for chip integration

# VIEWS_RESULTS takes the views from another run's results.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_ODB := $(VIEWS_RESULTS)/6_final.odb
VIEW_CORNERS := slow typical fast
VIEWS := $(addprefix $(VIEWS_DIR)/,levelgen.gds levelgen.v levelgen.def levelgen.lef levelgen.sdc \
  levelgen_bist.sdc levelgen_shift.sdc levelgen.spef $(foreach corner,$(VIEW_CORNERS),levelgen_$(corner).lib))

.PHONY: views

views: $(VIEWS_DIR)/levelgen_views.txt
	@cat $<

$(VIEWS_DIR)/levelgen_views.txt: $(VIEWS) scripts/views_check.py
	rm -f $@
	python3 scripts/views_check.py $(VIEWS_DIR) --out $@ > /dev/null

# Netlist, DEF and abstract
$(VIEWS_DIR)/levelgen.v $(VIEWS_DIR)/levelgen.def $(VIEWS_DIR)/levelgen.lef &: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	$(PIN) env ODB=$(VIEWS_ODB) NETLIST=$(VIEWS_DIR)/levelgen.v DEF=$(VIEWS_DIR)/levelgen.def \
	  LEF=$(VIEWS_DIR)/levelgen.lef $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/layout.log; exit 1)

# The GDS copy depends on the database rather than on 6_final.gds, whose rule in the Makefile
# would rebuild the block from the routed stage.
$(VIEWS_DIR)/levelgen.gds: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.gds $@

# The flow extracts once, and every corner's model reads that one SPEF.
$(VIEWS_DIR)/levelgen.spef: $(VIEWS_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# Constraints
# The BIST copy sources levelgen.sdc beside itself, so it can be read from any folder.
$(VIEWS_DIR)/levelgen.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/levelgen_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed 's|^source constraints/func.sdc$$|source [file join [file dirname [info script]] levelgen.sdc]|' $< > $@

# Timing models, one session a corner
# With several corners loaded, the fast model takes the slow clock-to-output. The models are
# written without the input driving cell, which write_timing_model would add to every arc.
$(VIEWS_WORK)/func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $< > $@

$(VIEWS_DIR)/levelgen_%.lib: $(VIEWS_ODB) $(VIEWS_RESULTS)/6_final.spef $(VIEWS_WORK)/func_model.sdc flow/views.tcl
	rm -f $@
	$(PIN) env TIMING_CORNER=$* ODB=$(VIEWS_ODB) SPEF=$(VIEWS_RESULTS)/6_final.spef SDC=$(VIEWS_WORK)/func_model.sdc \
	  LIB=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/timing_$*.log; exit 1)
