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

$(BUILD)/equiv/passed: $(RESULTS)/3_place.def $(NETLIST) $(EQUIVALENCE_JOB) flow/write_equiv_netlist.tcl
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/ref $(BUILD)/equiv/net
	$(PIN) $(REFERENCE) --top levelgen $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) -o $(EQUIV_DIR)/ref/levelgen.v $(SYNTH_SOURCES) \
	  > $(BUILD)/equiv/reference.log 2>&1 || (tail -20 $(BUILD)/equiv/reference.log; exit 1)
	$(PIN) env ODB=$(RESULTS)/3_place.odb NETLIST=$(EQUIV_DIR)/net/levelgen.v $(LAYOUT) \
	  flow/write_equiv_netlist.tcl > $(BUILD)/equiv/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)'))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(EQUIVALENCE_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || (tail -30 run.log; exit 1)
	tail -3 $(EQUIV_DIR)/run.log
	touch $@
