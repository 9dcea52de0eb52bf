# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the build
# folder's real path with its inputs one folder below.

EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
EQUIV_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,

# Reference from the RTL into folder $(1), with the options $(2), from the sources $(3) if given
define equivalence_reference
	$(PIN) $(REFERENCE) --top levelgen $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) $(2) \
	  --threads $(THREADS) --findings $(1)/ref/findings.txt -o $(1)/ref/levelgen.v $(or $(3),$(SYNTH_SOURCES)) \
	  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
endef

# Job file and run in folder $(1), which holds ref/, net/ and stages/
define equivalence_run
	sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)'))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(EQUIVALENCE_JOB) > $(1)/job.yaml
	cd $(1) && $(PIN) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || (tail -30 run.log; exit 1)
	tail -3 $(1)/run.log
endef

$(BUILD)/equiv/passed: $(RESULTS)/3_place.def $(NETLIST) \
  $(call stamped,$(EQUIVALENCE_JOB) flow/write_equiv_netlist.tcl)
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/ref $(BUILD)/equiv/net
	$(call equivalence_reference,$(EQUIV_DIR),--remove-port scan_out)
	$(PIN) env ODB=$(RESULTS)/3_place.odb NETLIST=$(EQUIV_DIR)/net/levelgen.v $(LAYOUT) \
	  flow/write_equiv_netlist.tcl > $(BUILD)/equiv/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(call equivalence_run,$(EQUIV_DIR))
	touch $@

# Equivalence of the synthesized netlist with the RTL, without layout. Before the chains are
# stitched the netlist ties scan_out low as the RTL does, so the port stays on both sides.
EQUIV_SYNTH_DIR = $(realpath $(BUILD))/equiv_synth

.PHONY: equiv-synth
equiv-synth: $(BUILD)/equiv_synth/passed

$(BUILD)/equiv_synth/passed: $(NETLIST) $(call stamped,$(EQUIVALENCE_JOB))
	rm -rf $(BUILD)/equiv_synth
	mkdir -p $(BUILD)/equiv_synth/ref $(BUILD)/equiv_synth/net
	$(call equivalence_reference,$(EQUIV_SYNTH_DIR),)
	cp $(NETLIST) $(EQUIV_SYNTH_DIR)/net/levelgen.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_SYNTH_DIR)/stages
	$(call equivalence_run,$(EQUIV_SYNTH_DIR))
	touch $@
