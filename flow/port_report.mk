# Stream ports of the south edge at the slow corner: pin to port register, clock arrival and worst paths

PORT_ODB ?= $(RESULTS)/6_final.odb
PORT_SPEF ?= $(RESULTS)/6_final.spef
PORT_REPORT_DIR ?= $(REPORTS)
PORT_LISTING := $(PORT_REPORT_DIR)/ports_slow.txt

.PHONY: port-report port-inputs

port-report: $(PORT_REPORT_DIR)/port_report.txt
	@cat $<

$(PORT_REPORT_DIR)/port_report.txt: $(PORT_LISTING) $(call stamped,scripts/port_report.py)
	python3 scripts/port_report.py $< > $@ || (rm -f $@; exit 1)

# As for the clock report, the inputs' names are kept in a file that changes only with them.
$(PORT_REPORT_DIR)/port_inputs.txt: port-inputs
	@mkdir -p $(@D)
	@echo "$(PORT_ODB) $(PORT_SPEF)" | cmp -s - $@ || echo "$(PORT_ODB) $(PORT_SPEF)" > $@

# A missing input is left to the listing, which names it.
$(PORT_LISTING): $(wildcard $(PORT_ODB) $(PORT_SPEF)) $(PORT_REPORT_DIR)/port_inputs.txt \
  $(call stamped,flow/port_report.tcl flow/load_corner.tcl $(FUNC_SDC))
	rm -f $@
	$(PIN) env TIMING_CORNER=slow ODB=$(PORT_ODB) SPEF=$(PORT_SPEF) SDC=$(FUNC_SDC) REPORT=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) flow/port_report.tcl > $(@D)/ports_slow.log 2>&1 \
	  || (tail -3 $(@D)/ports_slow.log; exit 1)
