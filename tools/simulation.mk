# Scan flush of a layout netlist, the four-state reset check of the RTL and the BIST run

# The netlist runs on the kit's cell models with their timing left out. A run that passes
# SIMULATION_LIMIT seconds is stopped, and the check then fails as a time-out.
NETLIST_SIMULATOR = $(SIMULATOR) -nospecify

# Every bench run gets the first clock's period from design.json, last, as the sign-off command
# gives it.
BENCH_PERIOD := +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIMULATION_LIMIT ?= 1800
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS = $(addprefix tb/macros/,fakeram_256x64.sv fakeram7_64x256.sv fakeregfile_128x64.sv)

# Scan flush
$(SCAN_FLUSH_DIR)/passed: $(SCAN_NETLIST) $(SCAN_REPORT) \
  $(call stamped,scripts/scan_flush.py tb/scan_flush_tb.sv $(SRAM_MODELS))
	rm -rf $@ $(SCAN_FLUSH_DIR)/run
	python3 scripts/scan_flush.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_REPORT) --cells $(CELL_MODELS) \
	  $(addprefix --macro ,$(SRAM_MODELS)) --bench tb/scan_flush_tb.sv --dir $(SCAN_FLUSH_DIR)/run
	cd $(SCAN_FLUSH_DIR)/run && { timeout $(SIMULATION_LIMIT) $(PIN) $(NETLIST_SIMULATOR) -f files.f \
	  --top scan_flush_tb > sim.log 2>&1; echo $$? > sim.status; }
	python3 scripts/scan_flush.py check --dir $(SCAN_FLUSH_DIR)/run > $(SCAN_FLUSH_DIR)/result.txt \
	  || (cat $(SCAN_FLUSH_DIR)/result.txt; exit 1)
	touch $@

# Reset check
# With RESET_NETLIST set, the check runs on that layout netlist with the kit's cell models, as the
# BIST run does, in place of the RTL.
RESET_MODELS = $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx4_ASAP7_75t_R.sv
RESET_NETLIST ?=

RESET_FILES = $(if $(RESET_NETLIST),rtl/levelgen_pkg.sv $(SRAM_MODELS) $(RESET_NETLIST),$(RESET_SOURCES) $(RESET_MODELS)) \
  tb/reset_check_tb.sv

$(RESET_CHECK_DIR)/passed: $(call stamped_list,RESET_FILES)
	rm -rf $(RESET_CHECK_DIR)
	mkdir -p $(RESET_CHECK_DIR)/cells
	$(if $(RESET_NETLIST),for model in $(CELL_MODELS)/*_RVT_*.v $(CELL_MODELS)/empty.v; do echo $$model; \
	  for vt in L SL; do copy=$(abspath $(RESET_CHECK_DIR))/cells/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; echo $$copy; done; \
	done > $(RESET_CHECK_DIR)/files.f)
	printf '%s\n' $(abspath $(RESET_FILES)) >> $(RESET_CHECK_DIR)/files.f
	cd $(RESET_CHECK_DIR) && { timeout $(SIMULATION_LIMIT) $(PIN) $(if $(RESET_NETLIST),$(NETLIST_SIMULATOR),$(SIMULATOR)) \
	  -f files.f --top reset_check_tb > sim.log 2>&1; echo $$? > sim.status; }
	cd $(RESET_CHECK_DIR) && status=$$(cat sim.status); grep '^reset check:' sim.log > result.txt; \
	  if [ "$$status" = 124 ]; then echo "reset check: FAIL, the simulation timed out" >> result.txt; \
	  elif [ -z "$(RESET_NETLIST)" ] && { [ "$$status" != 0 ] || ! grep -qx 'reset check: PASS' result.txt; }; then \
	    echo "reset check: FAIL, the simulator exited with $$status (see $(RESET_CHECK_DIR)/sim.log)" >> result.txt; \
	  elif [ -n "$(RESET_NETLIST)" ] && { [ "$$status" -gt 1 ] || ! grep -q '^reset check: rst_n low for' result.txt; }; then \
	    echo "reset check: FAIL, the simulator exited with $$status before the summary (see $(RESET_CHECK_DIR)/sim.log)" >> result.txt; \
	  elif [ -n "$(RESET_NETLIST)" ] && grep ' unknown from cycle' result.txt | grep -qv '^reset check: scan_out unknown'; then \
	    echo "reset check: FAIL on the netlist" >> result.txt; \
	  elif [ -n "$(RESET_NETLIST)" ]; then \
	    echo "reset check: PASS on the netlist, where scan_out is the chains' last flops and holds data" >> result.txt; exit 0; \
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
	  --top levelgen_tb $(BIST_PLUSARGS) $(BENCH_PERIOD) > $(BIST_CHECK_DIR)/sim.log 2>&1; echo $$? > $(BIST_CHECK_DIR)/sim.status; }

# Workload run for the power report
# The RTL runs the test with a dump, from which the window is taken: the first ingest beat to the
# last output beat of the last batch. The netlist then runs the whole test, and once more with
# activity written from the window's start. That run is stopped by the simulator's -timeout at the
# window's end, before the bench's verdict, so its exit status is not the bench's and only a
# time-out of its own fails it.
WORKLOAD_DIR ?= $(BUILD)/workload
WORKLOAD_NETLIST ?= $(RESULTS)/6_final.v
WORKLOAD_LIMIT ?= 900
WORKLOAD_SCOPE = levelgen_tb.dut
WORKLOAD_PLUSARGS = $(shell python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  print(*[run for run in runs if run.split()[0] == "+test=workload"][:1])')
WORKLOAD_RTL_SOURCES = $(RTL) $(RESET_MODELS) tb/levelgen_tb.sv
WORKLOAD_NETLIST_SOURCES = rtl/levelgen_pkg.sv $(SRAM_MODELS) $(WORKLOAD_NETLIST) tb/levelgen_tb.sv

$(WORKLOAD_DIR)/activity.saif: $(call stamped_list,WORKLOAD_RTL_SOURCES) $(wildcard $(WORKLOAD_NETLIST)) \
  $(call stamped,$(SRAM_MODELS) scripts/workload_window.py)
	@test -n "$(WORKLOAD_PLUSARGS)" || { echo "workload: design.json has no run +test=workload"; exit 1; }
	@test -f "$(WORKLOAD_NETLIST)" || { echo "workload: netlist $(WORKLOAD_NETLIST) is missing"; exit 1; }
	rm -rf $(WORKLOAD_DIR)
	mkdir -p $(WORKLOAD_DIR)/cells
	printf '%s\n' $(abspath $(WORKLOAD_RTL_SOURCES)) > $(WORKLOAD_DIR)/rtl.f
	{ timeout $(WORKLOAD_LIMIT) $(PIN) $(SIMULATOR) -f $(WORKLOAD_DIR)/rtl.f --top levelgen_tb $(WORKLOAD_PLUSARGS) $(BENCH_PERIOD) \
	  -vcd $(WORKLOAD_DIR)/rtl.vcd > $(WORKLOAD_DIR)/rtl.log 2>&1; echo $$? > $(WORKLOAD_DIR)/rtl.status; }
	python3 scripts/workload_window.py window --vcd $(WORKLOAD_DIR)/rtl.vcd --log $(WORKLOAD_DIR)/rtl.log \
	  --status $(WORKLOAD_DIR)/rtl.status --out $(WORKLOAD_DIR)/window.txt
	rm -f $(WORKLOAD_DIR)/rtl.vcd
	for model in $(CELL_MODELS)/*_RVT_*.v $(CELL_MODELS)/empty.v; do echo $$model; \
	  for vt in L SL; do copy=$(abspath $(WORKLOAD_DIR))/cells/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; echo $$copy; done; \
	done > $(WORKLOAD_DIR)/files.f
	printf '%s\n' $(abspath $(WORKLOAD_NETLIST_SOURCES)) >> $(WORKLOAD_DIR)/files.f
	{ timeout $(WORKLOAD_LIMIT) $(PIN) $(NETLIST_SIMULATOR) -f $(WORKLOAD_DIR)/files.f --top levelgen_tb \
	  $(WORKLOAD_PLUSARGS) $(BENCH_PERIOD) > $(WORKLOAD_DIR)/sim.log 2>&1; echo $$? > $(WORKLOAD_DIR)/sim.status; }
	{ timeout $(WORKLOAD_LIMIT) $(PIN) $(NETLIST_SIMULATOR) -f $(WORKLOAD_DIR)/files.f --top levelgen_tb \
	  $(WORKLOAD_PLUSARGS) $(BENCH_PERIOD) --activity $(WORKLOAD_DIR)/window.saif --activity-scope $(WORKLOAD_SCOPE) \
	  --activity-from $$(awk '$$1 == "start_time" {print $$2}' $(WORKLOAD_DIR)/window.txt) \
	  -timeout $$(awk '$$1 == "end_time" {print $$2}' $(WORKLOAD_DIR)/window.txt) \
	  > $(WORKLOAD_DIR)/activity.log 2>&1; echo $$? > $(WORKLOAD_DIR)/activity.status; }
	python3 scripts/workload_window.py check --window $(WORKLOAD_DIR)/window.txt --log $(WORKLOAD_DIR)/sim.log \
	  --status $(WORKLOAD_DIR)/sim.status --saif $(WORKLOAD_DIR)/window.saif \
	  --saif-status $(WORKLOAD_DIR)/activity.status
	mv $(WORKLOAD_DIR)/window.saif $@

# Every bench run of design.json, four-state, and the same runs from random start states, in which the
# simulator draws every register and SRAM word of the block from each seed of RANDOM_STARTS. The bench reads
# its cases from the project's root, so the simulator runs there. A run passes when the simulator exits 0
# and BENCH PASS is its last line.
RANDOM_STARTS ?= 1 2 3 4
BENCH_LIMIT ?= 120
BENCH_SOURCES = $(RTL) $(RESET_MODELS) tb/levelgen_tb.sv
BENCH_INPUTS = $(BENCH_SOURCES) design.json $(wildcard tests/cases/*.hex)
BENCH_RUNS = python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")'

# bench_runs DIR, START, NOTE: each run once, START being the simulator's options for one start state
define bench_runs
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(abspath $(BENCH_SOURCES)) > $(1)/files.f
	$(BENCH_RUNS) > $(1)/runs.txt
	index=0; while read -r args; do index=$$((index + 1)); log=$(1)/run$$index.log; \
	  timeout $(BENCH_LIMIT) $(PIN) $(SIMULATOR) -f $(1)/files.f --top levelgen_tb $(2) $$args $(BENCH_PERIOD) < /dev/null \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  $$args$(3)"; \
	  elif [ $$status = 124 ]; then echo "FAIL  $$args$(3), timed out (see $$log)"; \
	  else echo "FAIL  $$args$(3), exit $$status (see $$log)"; fi; \
	done < $(1)/runs.txt >> $(1)/result.txt
endef

$(BENCH_DIR)/passed: $(call stamped_list,BENCH_INPUTS)
	$(call bench_runs,$(BENCH_DIR),,)
	@cat $(BENCH_DIR)/result.txt
	! grep -q '^FAIL' $(BENCH_DIR)/result.txt
	touch $@

$(RANDOM_START_DIR)/passed: $(call stamped_list,BENCH_INPUTS)
	rm -rf $(RANDOM_START_DIR)
	for seed in $(RANDOM_STARTS); do \
	  $(MAKE) --no-print-directory random-start-seed RANDOM_START_SEED=$$seed || exit 1; \
	  cat $(RANDOM_START_DIR)/$$seed/result.txt >> $(RANDOM_START_DIR)/result.txt; \
	done
	@cat $(RANDOM_START_DIR)/result.txt
	! grep -q '^FAIL' $(RANDOM_START_DIR)/result.txt
	touch $@

.PHONY: random-start-seed
random-start-seed:
	$(call bench_runs,$(RANDOM_START_DIR)/$(RANDOM_START_SEED),--two-state=random:$(RANDOM_START_SEED) \
	  --two-state-module levelgen,$(comma) random start $(RANDOM_START_SEED))
