# Targets of the requirements that sign-off does not judge, on the final layout

.PHONY: cell-mix ir-check bist-check

# SLVT share and hold-buffer area
CELL_MIX_DEF ?= $(RESULTS)/6_final.def
CELL_MIX_LOGS ?= $(LOGS)/4_1_cts.log $(LOGS)/5_1_grt.log $(LOGS)/5_2_route.log

cell-mix:
	python3 scripts/cell_mix.py --def $(CELL_MIX_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --log ,$(CELL_MIX_LOGS))

# Static IR drop of each rail, from a sign-off run on 6_final.def and 6_final.gds
IR_REPORT ?= $(BUILD)/signoff/levelgen/report.json

ir-check:
	python3 scripts/ir_check.py --report $(IR_REPORT)

# BIST pass of every macro, on 6_final.v unless BIST_NETLIST is set empty for the RTL
BIST_NETLIST ?= $(RESULTS)/6_final.v

bist-check: bist-simulation
	python3 scripts/bist_check.py --log $(BIST_CHECK_DIR)/sim.log --status $(BIST_CHECK_DIR)/sim.status
