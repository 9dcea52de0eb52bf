# Clock tree report at the slow, typical and fast corners

# The routed block with its extracted parasitics by default. CLOCK_STAGE=cts reports the built
# tree instead, with wires estimated from placement.
CLOCK_STAGE ?= final
ifeq ($(CLOCK_STAGE),cts)
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
else
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
endif
CLOCK_REPORT_DIR ?= $(REPORTS)
CLOCK_REPORTS := $(foreach corner,slow typical fast,$(CLOCK_REPORT_DIR)/clock_$(corner).txt)

.PHONY: clock-report clock-inputs

clock-report: $(CLOCK_REPORT_DIR)/clock_summary.txt
	@cat $<

$(CLOCK_REPORT_DIR)/clock_summary.txt: $(CLOCK_REPORTS) $(call stamped,scripts/clock_report.py)
	python3 scripts/clock_report.py $(CLOCK_REPORTS) > $@

# The inputs' names are kept in a file that changes only with them, so that naming another
# database remakes the reports even where it is older than they are.
$(CLOCK_REPORT_DIR)/clock_inputs.txt: clock-inputs
	@mkdir -p $(@D)
	@echo "$(CLOCK_ODB) $(CLOCK_SPEF)" | cmp -s - $@ || echo "$(CLOCK_ODB) $(CLOCK_SPEF)" > $@

$(CLOCK_REPORTS): THREADS = 4

# A missing input is left to the report, which names it.
$(CLOCK_REPORT_DIR)/clock_%.txt: $(wildcard $(CLOCK_ODB) $(CLOCK_SPEF)) $(CLOCK_REPORT_DIR)/clock_inputs.txt \
  $(call stamped,flow/clock_report.tcl flow/layer_rc.tcl $(FUNC_SDC))
	rm -f $@
	$(PIN) env TIMING_CORNER=$* ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) SDC=$(FUNC_SDC) REPORT=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) flow/clock_report.tcl > $(@D)/clock_$*.log 2>&1 \
	  || (tail -3 $(@D)/clock_$*.log; exit 1)
