CTS_DIR = $(BUILD)/cts
GROUTE_DIR = $(BUILD)/groute
ROUTE_DIR = $(BUILD)/route
TRIM_DIR = $(BUILD)/trim
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
VIEWS_DIR = $(BUILD)/views
SIGNOFF_DIR = $(BUILD)/signoff/belay_harq

BACK_COMMON = flow/corners.tcl flow/bus_nets.tcl $(PLACE_HOOK) $(FLOW_COMMON) flow/backend.mk
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_FILES = belay_harq.gds belay_harq.v belay_harq_pg.v belay_harq.lef \
    $(foreach corner,$(VIEW_CORNERS),belay_harq_$(corner).lib belay_harq_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),belay_harq_$(mode).sdc)
VIEWS_CHECK_CORNERS = slow fast
VIEWS_TOLERANCE ?= 3

GDS_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

.PHONY: cts groute route trim eco final views views-check views-check-selftest gds gds-selftest signoff clean-back

cts: $(CTS_DIR)/cts.odb
groute: $(GROUTE_DIR)/groute.odb
route: $(ROUTE_DIR)/route.odb
trim: $(TRIM_DIR)/trim.odb
eco: $(ECO_DIR)/eco.odb
final: $(FINAL_DIR)/belay_harq.odb
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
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

# the core clock's mean insertion delay held to release 1.2's by the root and trunk buffers' sizes, on the routed wires
$(TRIM_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/route.def constraints/func.sdc flow/clock_trim.tcl $(BACK_COMMON))

$(TRIM_DIR)/trim.odb: $(TRIM_DIR)/inputs.sha
	IN_DB=$(ROUTE_DIR)/route.odb SDC=constraints/func.sdc OUT_DIR=$(TRIM_DIR) \
	$(PNR) flow/clock_trim.tcl > $(TRIM_DIR)/trim.log 2>&1 || { tail -20 $(TRIM_DIR)/trim.log; exit 1; }
	@grep -E '^clock trim: [0-9]|^clock trim: (chosen|routed)' $(TRIM_DIR)/trim.log

$(ECO_DIR)/inputs.sha: $(TRIM_DIR)/trim.odb FORCE
	$(call stamp,$(TRIM_DIR)/trim.def constraints/func.sdc constraints/shift.sdc flow/eco.tcl $(BACK_COMMON))

# the shift mode first, since the functional constraints hold no hold check on the scan inputs
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	IN_DB=$(TRIM_DIR)/trim.odb SDC=constraints/shift.sdc OUT_DIR=$(ECO_DIR) OUT_NAME=shift PLACE_HOOK=$(PLACE_HOOK) \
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

# each corner's model in a session of its own, so that no other corner's delays leak into it; the kit's
# extraction rules hold a single model, so every corner takes the parasitics that the final stage extracted
$(VIEWS_DIR)/belay_harq_%.lib $(VIEWS_DIR)/belay_harq_%.spef: $(FINAL_DIR)/belay_harq.odb flow/views.tcl
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/belay_harq.spef $(VIEWS_DIR)/belay_harq_$*.spef
	IN_DB=$(FINAL_DIR)/belay_harq.odb SPEF=$(VIEWS_DIR)/belay_harq_$*.spef SDC=constraints/func.sdc OUT_DIR=$(VIEWS_DIR) CORNER=$* \
	$(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^views:' $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/belay_harq.v $(VIEWS_DIR)/belay_harq_pg.v $(VIEWS_DIR)/belay_harq.lef &: $(FINAL_DIR)/belay_harq.odb flow/abstract.tcl
	@mkdir -p $(@D)
	IN_DB=$(FINAL_DIR)/belay_harq.odb OUT_DIR=$(VIEWS_DIR) \
	$(PNR) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	@grep -E '^views:' $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/belay_harq_%.sdc: $(FINAL_DIR)/belay_harq.odb constraints/%.sdc flow/views_sdc.tcl
	@mkdir -p $(@D)
	IN_DB=$(FINAL_DIR)/belay_harq.odb SPEF=$(FINAL_DIR)/belay_harq.spef SDC=constraints/$*.sdc OUT_DIR=$(VIEWS_DIR) MODE=$* \
	$(PNR) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	@grep -E '^views:' $(VIEWS_DIR)/sdc_$*.log

$(VIEWS_DIR)/belay_harq.gds: $(FINAL_DIR)/belay_harq.gds
	@mkdir -p $(@D)
	cp $< $@

# the models against the routed block's own timing at the same corner, on a few ports of each interface
views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/belay_harq_$(corner).lib)
	@for corner in $(VIEWS_CHECK_CORNERS); do for mode in $(VIEW_MODES); do \
	    IN_DB=$(FINAL_DIR)/belay_harq.odb SPEF=$(VIEWS_DIR)/belay_harq_$$corner.spef SDC=constraints/$$mode.sdc \
	    LIBERTY=$(VIEWS_DIR)/belay_harq_$$corner.lib CORNER=$$corner MODE=$$mode TOLERANCE=$(VIEWS_TOLERANCE) OUT_DIR=$(VIEWS_DIR) \
	    $(PNR) flow/views_check.tcl > $(VIEWS_DIR)/views_check_$${corner}_$$mode.log 2>&1; status=$$?; \
	    grep '^views check' $(VIEWS_DIR)/views_check_$${corner}_$$mode.log; \
	    test $$status -eq 0 || exit 1; done; done

# the bad model: every clock-to-output arc of the slow view 25 ps late
views-check-selftest: $(VIEWS_DIR)/belay_harq_slow.lib
	@mkdir -p $(BUILD)/selftest
	awk -v late=25 '/cell_(rise|fall)\(/ { table = 1 } \
	    table && /"/ { line = ""; while (match($$0, /-?[0-9.]+/)) { \
	        line = line substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + late); $$0 = substr($$0, RSTART + RLENGTH) } \
	        $$0 = line $$0 } \
	    table && /}/ { table = 0 } { print }' $(VIEWS_DIR)/belay_harq_slow.lib > $(BUILD)/selftest/belay_harq_slow_late.lib
	@! cmp -s $(VIEWS_DIR)/belay_harq_slow.lib $(BUILD)/selftest/belay_harq_slow_late.lib || { echo "views-check-selftest: the model was not changed"; exit 1; }
	@if IN_DB=$(FINAL_DIR)/belay_harq.odb SPEF=$(VIEWS_DIR)/belay_harq_slow.spef SDC=constraints/func.sdc \
	    LIBERTY=$(BUILD)/selftest/belay_harq_slow_late.lib CORNER=slow MODE=func TOLERANCE=$(VIEWS_TOLERANCE) OUT_DIR=$(BUILD)/selftest \
	    $(PNR) flow/views_check.tcl > $(BUILD)/selftest/views_check.log 2>&1; then \
	    echo "views-check-selftest: a model with late outputs was accepted"; exit 1; \
	else grep 'views check: .*FAIL' $(BUILD)/selftest/views_check.log && echo "views-check-selftest: rejected as it should be"; fi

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

# the sign-off command, then the project's own checks on the final layout; both run, and either can fail it
SIGNOFF_FLAGS ?=
signoff: gds views
	@status=0; signoff run signoff/belay_harq.toml -D build=$(BUILD) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory signoff-scripts || status=1; exit $$status

clean-back:
	rm -rf $(CTS_DIR) $(GROUTE_DIR) $(ROUTE_DIR) $(TRIM_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR)
