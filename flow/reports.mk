# Reports of the routed block: timing of every mode and corner, static drop, BIST and workload power

# The reports read the final database, parasitics and netlist of RESULTS, and the sign-off report
# that ir-check reads (IR_REPORT).
ROUTED_REPORTS ?= $(BUILD)/reports
ROUTED_ODB := $(RESULTS)/6_final.odb
ROUTED_SPEF := $(RESULTS)/6_final.spef
ROUTED_NETLIST := $(RESULTS)/6_final.v
REPORT_PLATFORM := $(FLOW_HOME)/platforms/asap7
REPORT_MODES := func bist shift
REPORT_CORNERS := slow typical fast
TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(ROUTED_REPORTS)/timing_$(mode)_$(corner).txt))

.PHONY: reports timing-report ir-report bist-report power-report report-inputs

reports: timing-report ir-report bist-report power-report

# The inputs' names are kept in a file that changes only with them, so that naming another
# layout or sign-off run remakes the reports even where it is older than they are.
$(ROUTED_REPORTS)/inputs.txt: report-inputs
	@mkdir -p $(@D)
	@echo "$(RESULTS) $(IR_REPORT)" | cmp -s - $@ || echo "$(RESULTS) $(IR_REPORT)" > $@

# Timing, one session for each mode and corner
timing-report: $(ROUTED_REPORTS)/timing_summary.txt
	@cat $<

$(ROUTED_REPORTS)/timing_summary.txt: $(TIMING_REPORTS) $(call stamped,scripts/timing_summary.py)
	rm -f $@
	python3 scripts/timing_summary.py $(TIMING_REPORTS) > $@.part
	mv $@.part $@

$(TIMING_REPORTS): THREADS = 4

# A missing input is left to the report, which names it.
$(ROUTED_REPORTS)/timing_%.txt: $(wildcard $(ROUTED_ODB) $(ROUTED_SPEF)) $(ROUTED_REPORTS)/inputs.txt \
  $(call stamped,flow/timing_report.tcl flow/load_corner.tcl \
    $(addprefix constraints/,$(addsuffix .sdc,$(REPORT_MODES))))
	rm -f $@
	$(PIN) env TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) ODB=$(ROUTED_ODB) \
	  SPEF=$(ROUTED_SPEF) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc REPORT=$@ PLATFORM_DIR=$(REPORT_PLATFORM) \
	  $(LAYOUT) flow/timing_report.tcl > $(@D)/timing_$*.log 2>&1 || (tail -3 $(@D)/timing_$*.log; exit 1)

# Static drop of each rail, from the sign-off run
ir-report: $(ROUTED_REPORTS)/ir.txt
	@cat $<

$(ROUTED_REPORTS)/ir.txt: $(wildcard $(IR_REPORT) $(ROUTED_NETLIST)) $(ROUTED_REPORTS)/inputs.txt \
  $(call stamped,scripts/ir_report.py scripts/ir_check.py signoff/levelgen.limits.toml)
	rm -f $@
	python3 scripts/ir_report.py --report $(IR_REPORT) --netlist $(ROUTED_NETLIST) > $@.part
	mv $@.part $@

# BIST result of every macro and the cycle count, on the final netlist unless BIST_NETLIST is empty
bist-report: bist-simulation
	mkdir -p $(ROUTED_REPORTS)
	rm -f $(ROUTED_REPORTS)/bist.txt
	echo "BIST run on $(or $(BIST_NETLIST),the RTL)" > $(ROUTED_REPORTS)/bist.part
	python3 scripts/bist_check.py --log $(BIST_CHECK_DIR)/sim.log --status $(BIST_CHECK_DIR)/sim.status \
	  >> $(ROUTED_REPORTS)/bist.part || (cat $(ROUTED_REPORTS)/bist.part; exit 1)
	mv $(ROUTED_REPORTS)/bist.part $(ROUTED_REPORTS)/bist.txt
	@cat $(ROUTED_REPORTS)/bist.txt

# Workload power at TT
power-report: $(ROUTED_REPORTS)/power.txt
	@sed -n '/^Groups/,/^$$/p' $<

$(ROUTED_REPORTS)/power.txt: $(WORKLOAD_DIR)/activity.saif $(wildcard $(ROUTED_ODB) $(ROUTED_SPEF)) \
  $(ROUTED_REPORTS)/inputs.txt $(call stamped,flow/power_report.tcl flow/load_corner.tcl $(FUNC_SDC))
	rm -f $@
	$(PIN) env TIMING_CORNER=typical ODB=$(ROUTED_ODB) SPEF=$(ROUTED_SPEF) SDC=$(FUNC_SDC) SAIF=$< \
	  SAIF_SCOPE=levelgen_tb/dut WINDOW=$(WORKLOAD_DIR)/window.txt REPORT=$@ PLATFORM_DIR=$(REPORT_PLATFORM) \
	  $(LAYOUT) flow/power_report.tcl > $(@D)/power.log 2>&1 || (tail -3 $(@D)/power.log; exit 1)
