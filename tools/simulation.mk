# Scan flush of a layout netlist, the four-state reset check of the RTL and the BIST run

# The netlist runs on the kit's cell models with their timing left out. A run that passes
# SIMULATION_LIMIT seconds is stopped, and the check then fails as a time-out.
NETLIST_SIMULATOR = $(SIMULATOR) -nospecify
SIMULATION_LIMIT ?= 1800
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS = $(addprefix tb/macros/,fakeram_256x64.sv fakeram7_64x256.sv fakeregfile_128x64.sv)

# Scan flush
$(SCAN_FLUSH_DIR)/passed: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_flush.py tb/scan_flush_tb.sv $(SRAM_MODELS)
	rm -rf $@ $(SCAN_FLUSH_DIR)/run
	python3 scripts/scan_flush.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_REPORT) --cells $(CELL_MODELS) \
	  $(addprefix --macro ,$(SRAM_MODELS)) --bench tb/scan_flush_tb.sv --dir $(SCAN_FLUSH_DIR)/run
	cd $(SCAN_FLUSH_DIR)/run && { timeout $(SIMULATION_LIMIT) $(PIN) $(NETLIST_SIMULATOR) -f files.f \
	  --top scan_flush_tb > sim.log 2>&1; echo $$? > sim.status; }
	python3 scripts/scan_flush.py check --dir $(SCAN_FLUSH_DIR)/run > $(SCAN_FLUSH_DIR)/result.txt \
	  || (cat $(SCAN_FLUSH_DIR)/result.txt; exit 1)
	touch $@

# Reset check
RESET_MODELS = $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv

$(RESET_CHECK_DIR)/passed: $(RESET_SOURCES) $(RESET_MODELS) tb/reset_check_tb.sv
	rm -rf $(RESET_CHECK_DIR)
	mkdir -p $(RESET_CHECK_DIR)
	printf '%s\n' $(abspath $^) > $(RESET_CHECK_DIR)/files.f
	cd $(RESET_CHECK_DIR) && { timeout $(SIMULATION_LIMIT) $(PIN) $(SIMULATOR) -f files.f --top reset_check_tb \
	  > sim.log 2>&1; echo $$? > sim.status; }
	cd $(RESET_CHECK_DIR) && status=$$(cat sim.status); grep '^reset check:' sim.log > result.txt; \
	  if [ "$$status" = 124 ]; then echo "reset check: FAIL, the simulation timed out" >> result.txt; \
	  elif [ "$$status" != 0 ] || ! grep -qx 'reset check: PASS' result.txt; then \
	    echo "reset check: FAIL, the simulator exited with $$status (see $(RESET_CHECK_DIR)/sim.log)" >> result.txt; \
	  else exit 0; fi; cat result.txt; exit 1
	touch $@

# BIST run of the testbench, on the RTL or, when BIST_NETLIST names one, on a layout netlist. BIST_RUN
# picks the bench's run from design.json with its plusargs. The bench reads its cases from the
# project's root, so the simulator runs there.
BIST_CHECK_DIR ?= $(BUILD)/bist_check
BIST_RUN ?= bist
BIST_LIMIT ?= 300
BIST_PLUSARGS = $(shell python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  print(*[run for run in runs if run.split()[0] == "+test=" + sys.argv[1]][:1])' $(BIST_RUN))
BIST_SOURCES = $(if $(BIST_NETLIST),rtl/levelgen_pkg.sv $(SRAM_MODELS) $(BIST_NETLIST),$(RTL) $(RESET_MODELS)) \
  tb/levelgen_tb.sv

.PHONY: bist-simulation
bist-simulation:
	@test -n "$(BIST_PLUSARGS)" || { echo "bist check: FAIL, design.json has no run +test=$(BIST_RUN)"; exit 1; }
	rm -rf $(BIST_CHECK_DIR)
	mkdir -p $(BIST_CHECK_DIR)/cells
	$(if $(BIST_NETLIST),for model in $(CELL_MODELS)/*_RVT_*.v $(CELL_MODELS)/empty.v; do echo $$model; \
	  for vt in L SL; do copy=$(abspath $(BIST_CHECK_DIR))/cells/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; echo $$copy; done; \
	done > $(BIST_CHECK_DIR)/files.f)
	printf '%s\n' $(abspath $(BIST_SOURCES)) >> $(BIST_CHECK_DIR)/files.f
	{ timeout $(BIST_LIMIT) $(PIN) $(if $(BIST_NETLIST),$(NETLIST_SIMULATOR),$(SIMULATOR)) -f $(BIST_CHECK_DIR)/files.f \
	  --top levelgen_tb $(BIST_PLUSARGS) > $(BIST_CHECK_DIR)/sim.log 2>&1; echo $$? > $(BIST_CHECK_DIR)/sim.status; }
