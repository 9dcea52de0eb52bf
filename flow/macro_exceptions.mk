# Path exceptions and timed paths at the SRAM macro pins, in the functional and BIST modes

# The placed block by default. Another database named here is read as it is, and nothing is built.
MACRO_EXCEPTIONS_ODB ?= $(RESULTS)/3_place.odb
MACRO_EXCEPTIONS_DIR ?= $(REPORTS)/macro_exceptions
MACRO_EXCEPTION_MODES := func bist
MACRO_EXCEPTIONS_SDC_func ?= constraints/func.sdc
MACRO_EXCEPTIONS_SDC_bist ?= constraints/bist.sdc

.PHONY: macro-exceptions

macro-exceptions: $(if $(filter $(RESULTS)/3_place.odb,$(MACRO_EXCEPTIONS_ODB)),$(RESULTS)/3_place.def)
	@mkdir -p $(MACRO_EXCEPTIONS_DIR)
	@$(foreach mode,$(MACRO_EXCEPTION_MODES),rm -f $(MACRO_EXCEPTIONS_DIR)/$(mode).txt; \
	  $(PIN) env MODE=$(mode) ODB=$(MACRO_EXCEPTIONS_ODB) SDC=$(MACRO_EXCEPTIONS_SDC_$(mode)) \
	    REPORT=$(MACRO_EXCEPTIONS_DIR)/$(mode).txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYOUT) flow/macro_exceptions.tcl > $(MACRO_EXCEPTIONS_DIR)/$(mode).log 2>&1 \
	  || [ -f $(MACRO_EXCEPTIONS_DIR)/$(mode).txt ] || tail -3 $(MACRO_EXCEPTIONS_DIR)/$(mode).log;)
	@python3 scripts/macro_exceptions.py $(foreach mode,$(MACRO_EXCEPTION_MODES),--mode \
	  $(mode)=$(MACRO_EXCEPTIONS_DIR)/$(mode).txt) --out $(MACRO_EXCEPTIONS_DIR)/summary.txt
