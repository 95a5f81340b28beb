CTS_DIR = $(BUILD)/cts
GROUTE_DIR = $(BUILD)/groute
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
VIEWS_DIR = $(BUILD)/views
SIGNOFF_DIR = $(BUILD)/signoff/belay_harq

BACK_COMMON = flow/corners.tcl flow/bus_nets.tcl $(PLACE_HOOK) $(FLOW_COMMON) flow/backend.mk
VIEW_CORNERS = slow typical fast

GDS_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

.PHONY: cts groute route eco final views gds gds-selftest signoff clean-back

cts: $(CTS_DIR)/cts.odb
groute: $(GROUTE_DIR)/groute.odb
route: $(ROUTE_DIR)/route.odb
eco: $(ECO_DIR)/eco.odb
final: $(FINAL_DIR)/belay_harq.odb
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/belay_harq_$(corner).lib)
gds: $(FINAL_DIR)/belay_harq.gds

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.def constraints/func.sdc flow/cts.tcl $(CTS_HOOK) $(BACK_COMMON))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	IN_DB=$(PLACE_DIR)/place.odb SDC=constraints/func.sdc OUT_DIR=$(CTS_DIR) PLACE_HOOK=$(PLACE_HOOK) CTS_HOOK=$(CTS_HOOK) \
	$(PNR) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(CTS_DIR)/cts.log
	@grep -E '^clock tree: [0-9]|CTS-0901|^slow:|^fast:' $(CTS_DIR)/cts.log

$(GROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.def constraints/func.sdc flow/groute.tcl $(BACK_COMMON))

$(GROUTE_DIR)/groute.odb: $(GROUTE_DIR)/inputs.sha
	IN_DB=$(CTS_DIR)/cts.odb SDC=constraints/func.sdc OUT_DIR=$(GROUTE_DIR) PLACE_HOOK=$(PLACE_HOOK) \
	$(PNR) flow/groute.tcl > $(GROUTE_DIR)/groute.log 2>&1 || { tail -20 $(GROUTE_DIR)/groute.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(GROUTE_DIR)/groute.log
	@! grep -E 'GRT-0116|GRT-9010' $(GROUTE_DIR)/groute.log | grep -v 'all have free tracks'
	@grep -E 'GRT-9010|^global route:|^slow:|^fast:' $(GROUTE_DIR)/groute.log

$(ROUTE_DIR)/inputs.sha: $(GROUTE_DIR)/groute.odb FORCE
	$(call stamp,$(GROUTE_DIR)/groute.def constraints/func.sdc flow/route.tcl $(BACK_COMMON))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	IN_DB=$(GROUTE_DIR)/groute.odb SDC=constraints/func.sdc OUT_DIR=$(ROUTE_DIR) \
	$(PNR) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E 'DRT-0199|^slow:|^fast:' $(ROUTE_DIR)/route.log | tail -3

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/route.def constraints/func.sdc constraints/shift.sdc flow/eco.tcl $(BACK_COMMON))

# the shift mode first, since the functional constraints hold no hold check on the scan inputs
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	IN_DB=$(ROUTE_DIR)/route.odb SDC=constraints/shift.sdc OUT_DIR=$(ECO_DIR) OUT_NAME=shift PLACE_HOOK=$(PLACE_HOOK) \
	$(PNR) flow/eco.tcl > $(ECO_DIR)/shift.log 2>&1 || { tail -20 $(ECO_DIR)/shift.log; exit 1; }
	@grep -E '^eco:|^slow:|^fast:' $(ECO_DIR)/shift.log
	IN_DB=$(ECO_DIR)/shift.odb SDC=constraints/func.sdc OUT_DIR=$(ECO_DIR) OUT_NAME=eco PLACE_HOOK=$(PLACE_HOOK) \
	$(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^eco:|^slow:|^fast:' $(ECO_DIR)/eco.log

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,$(ECO_DIR)/eco.def constraints/func.sdc flow/final.tcl $(BACK_COMMON))

$(FINAL_DIR)/belay_harq.odb: $(FINAL_DIR)/inputs.sha
	IN_DB=$(ECO_DIR)/eco.odb SDC=constraints/func.sdc OUT_DIR=$(FINAL_DIR) \
	$(PNR) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(FINAL_DIR)/final.log
	@grep -E '^final:|^slow:|^fast:|DRT-0199|violations' $(FINAL_DIR)/final.log

# each corner's model in a session of its own, so that no other corner's delays leak into it
$(VIEWS_DIR)/belay_harq_%.lib: $(FINAL_DIR)/belay_harq.odb flow/views.tcl
	@mkdir -p $(@D)
	IN_DB=$(FINAL_DIR)/belay_harq.odb SPEF=$(FINAL_DIR)/belay_harq.spef SDC=constraints/func.sdc OUT_DIR=$(VIEWS_DIR) CORNER=$* \
	$(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^views:' $(VIEWS_DIR)/views_$*.log

# the DEF comes with the database, and is what the merge reads
$(FINAL_DIR)/belay_harq.gds: $(FINAL_DIR)/belay_harq.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(FINAL_DIR)/belay_harq.def --top belay_harq --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEF)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake.*' \
	    --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -E '^merge_gds: [0-9]' $(FINAL_DIR)/gds.log

# the merge must refuse a macro without a layout when none is allowed
gds-selftest: $(FINAL_DIR)/belay_harq.odb
	@mkdir -p $(BUILD)/selftest
	@if $(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(FINAL_DIR)/belay_harq.def --top belay_harq --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEF)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --out $(BUILD)/selftest/no_macros.gds > $(BUILD)/selftest/gds.log 2>&1; then \
	    echo "gds-selftest: macros without a layout were accepted"; exit 1; \
	else grep -c 'has no layout$$' $(BUILD)/selftest/gds.log; echo "gds-selftest: rejected as it should be"; fi

signoff: gds views
	signoff run signoff/belay_harq.toml -D build=$(BUILD) --out $(SIGNOFF_DIR)

clean-back:
	rm -rf $(CTS_DIR) $(GROUTE_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR)
