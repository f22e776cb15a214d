# =============================================================================
# equiv.mk
# Equivalence of the lane's netlists with its RTL
# =============================================================================
# The reference is written by gatesyn ref, and eqcheck runs in the real
# folder of the job with its inputs one folder below.

LANE_EQUIV   := $(BUILD)/iqe_lane/equiv
LANE_VTS      = $(sort $(iqe_lane.ASAP7_USE_VT) $(filter-out none,$(iqe_lane.REPAIR_USE_VT)))
CELL_LIBS     = $(foreach v,$(LANE_VTS),$(foreach g,INVBUF_$(v)_SS_nldm_220122.lib.gz SIMPLE_$(v)_SS_nldm_211120.lib.gz \
                  AO_$(v)_SS_nldm_211120.lib.gz OA_$(v)_SS_nldm_211120.lib.gz SEQ_$(v)_SS_nldm_220123.lib,\
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(g)))
MEMORY_LIBS   = $(shell grep -v '^\#' $(MEMORIES) 2>/dev/null | awk '{print $$3}')
comma        := ,
equiv_libs    = $(subst $(eval) ,$(comma) ,$(foreach l,$(CELL_LIBS) $(MEMORY_LIBS),'$(l)'))

# $(call equiv_job,FOLDER,EXTRA REF OPTIONS)
define equiv_job
	$(EQUIV_REF) --top iqe_lane $(addprefix --lib ,$(MEMORY_LIBS)) $(2) -o $(1)/ref/ref.v \
	    --findings $(1)/ref/findings.txt $(LANE_RTL) > $(1)/ref.log 2>&1
	sed -e "s|@TOP@|iqe_lane|g" -e "s|@CLOCKS@|'clk'|" -e "s|@LIBS@|$(equiv_libs)|" \
	    $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_RUN) > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status
endef

.PHONY: iqe_lane-equiv iqe_lane-equiv-placed

# Synthesized netlist
iqe_lane-equiv: $(BUILD)/iqe_lane/synth.v
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/ref $(LANE_EQUIV)/net
	cp $< $(LANE_EQUIV)/net/net.v
	cp -r $(BUILD)/iqe_lane/hints $(LANE_EQUIV)/hints
	$(call equiv_job,$(LANE_EQUIV))

# Placed netlist: scan flops swapped and chains stitched. scan_en is held at
# 0, and the scan outputs leave the reference and a copy of the netlist.
LANE_EQUIV_PLACED := $(BUILD)/iqe_lane/equiv_placed

iqe_lane-equiv-placed: $(BUILD)/iqe_lane/place.odb
	rm -rf $(LANE_EQUIV_PLACED) && mkdir -p $(LANE_EQUIV_PLACED)/ref $(LANE_EQUIV_PLACED)/net
	env FLOW_IN=$< FLOW_NETLIST_OUT=$(LANE_EQUIV_PLACED)/net/placed.v \
	    $(PNR_RUN) -log $(LANE_EQUIV_PLACED)/write_netlist.log flow/write_netlist.tcl > /dev/null
	python3 scripts/drop_ports.py scan_out $(LANE_EQUIV_PLACED)/net/placed.v $(LANE_EQUIV_PLACED)/net/net.v
	cp -r $(BUILD)/iqe_lane/hints $(LANE_EQUIV_PLACED)/hints
	$(call equiv_job,$(LANE_EQUIV_PLACED),--remove-port scan_out)
