# Scan flush of a layout netlist and the four-state reset check of the RTL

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
