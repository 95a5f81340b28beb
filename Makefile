BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN ?= design.json

include tools/tools.mk

export PLATFORM_DIR

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
RTL_INCLUDE ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"] or []))' 2>/dev/null)

FLOW_COMMON = flow/settings.tcl flow/load.tcl tools/tools.mk Makefile
STA_UNMATCHED = STA-0349|STA-035[0-9]|STA-036[0-9]|STA-0471

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
SCAN_DIR = $(BUILD)/scan
PDN_DIR = $(BUILD)/pdn
SPARES_DIR = $(BUILD)/spares
PLACE_DIR = $(BUILD)/place
ROUTED_DEF ?= $(BUILD)/final/belay_harq.def
PIN_PLACES = doc/pin_places.csv

.PHONY: all synth floorplan scan pdn spares place ci-flow flow-check flow-check-selftest check-floorplan check-floorplan-selftest \
    power-sources power-sources-check power-sources-selftest early picture picture-final clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
scan: $(SCAN_DIR)/scan.odb
pdn: $(PDN_DIR)/pdn.odb
spares: $(SPARES_DIR)/spares.odb
place: $(PLACE_DIR)/place.odb

# a stage runs again only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc tools/tools.mk,$(SYNTH_EFFORT) $(RTL_INCLUDE))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/rtl.f
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RTL_LIST=$(SYNTH_DIR)/rtl.f RTL_INCLUDE="$(RTL_INCLUDE)" SYNTH_SDC=constraints/func.sdc \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.sdc flow/floorplan.tcl $(PIN_PLACES) $(FLOW_COMMON))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/synth.v SDC=$(SYNTH_DIR)/synth.sdc PIN_PLACES=$(PIN_PLACES) OUT_DIR=$(FLOORPLAN_DIR) \
	$(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(FLOORPLAN_DIR)/floorplan.log
	@grep -E '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log | grep -v 'narrow region'

$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.def flow/scan_swap.tcl $(FLOW_COMMON))

$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.sha
	IN_DB=$(FLOORPLAN_DIR)/floorplan.odb OUT_DIR=$(SCAN_DIR) \
	$(PNR) flow/scan_swap.tcl > $(SCAN_DIR)/scan.log 2>&1 || { tail -20 $(SCAN_DIR)/scan.log; exit 1; }
	@grep -E '^scan swap: [0-9]' $(SCAN_DIR)/scan.log

$(PDN_DIR)/inputs.sha: $(SCAN_DIR)/scan.odb FORCE
	$(call stamp,$(SCAN_DIR)/scan.def flow/pdn.tcl $(FLOW_COMMON))

$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha
	IN_DB=$(SCAN_DIR)/scan.odb OUT_DIR=$(PDN_DIR) \
	$(PNR) flow/pdn.tcl > $(PDN_DIR)/pdn.log 2>&1 || { tail -20 $(PDN_DIR)/pdn.log; exit 1; }

# spare cell groups, fixed before global placement
$(SPARES_DIR)/inputs.sha: $(PDN_DIR)/pdn.odb FORCE
	$(call stamp,$(PDN_DIR)/pdn.def flow/spares.tcl $(FLOW_COMMON))

$(SPARES_DIR)/spares.odb: $(SPARES_DIR)/inputs.sha
	IN_DB=$(PDN_DIR)/pdn.odb OUT_DIR=$(SPARES_DIR) \
	$(PNR) flow/spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || { tail -20 $(SPARES_DIR)/spares.log; exit 1; }
	@grep -E '^spares: [0-9]' $(SPARES_DIR)/spares.log

$(PLACE_DIR)/inputs.sha: $(SPARES_DIR)/spares.odb FORCE
	$(call stamp,$(SPARES_DIR)/spares.def constraints/func.sdc flow/place.tcl flow/bus_nets.tcl $(PLACE_HOOK) $(FLOW_COMMON))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	IN_DB=$(SPARES_DIR)/spares.odb SDC=constraints/func.sdc OUT_DIR=$(PLACE_DIR) PLACE_HOOK=$(PLACE_HOOK) \
	$(PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(PLACE_DIR)/place.log
	@grep -E '^scan:|^worst slack|^tns|^Design area' $(PLACE_DIR)/place.log

# checks on the placed block
flow-check: $(PLACE_DIR)/place.odb
	IN_DB=$(PLACE_DIR)/place.odb SDC=constraints/func.sdc OUT_DIR=$(PLACE_DIR) \
	$(PNR) flow/checks.tcl > $(PLACE_DIR)/checks.log 2>&1 || { grep 'flow check' $(PLACE_DIR)/checks.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(PLACE_DIR)/checks.log
	@grep 'flow check' $(PLACE_DIR)/checks.log

# the bad constraints: the output stream without its output delays
flow-check-selftest: $(PLACE_DIR)/place.odb
	@mkdir -p $(BUILD)/selftest
	grep -v 'set_output_delay .*out_tdata' constraints/func.sdc > $(BUILD)/selftest/no_output_delay.sdc
	@! cmp -s constraints/func.sdc $(BUILD)/selftest/no_output_delay.sdc || { echo "flow-check-selftest: the constraints were not changed"; exit 1; }
	@if IN_DB=$(PLACE_DIR)/place.odb SDC=$(BUILD)/selftest/no_output_delay.sdc OUT_DIR=$(BUILD)/selftest \
	    $(PNR) flow/checks.tcl > $(BUILD)/selftest/checks.log 2>&1; then \
	    echo "flow-check-selftest: constraints without the output delays were accepted"; exit 1; \
	else grep 'flow check: .*unconstrained endpoints' $(BUILD)/selftest/checks.log && echo "flow-check-selftest: rejected as it should be"; fi

check-floorplan: $(PLACE_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def --spares $(SPARES_DIR)/spares.def \
	    --placed $(PLACE_DIR)/place.def --chains $(PLACE_DIR)/scan_chains.tsv --settings flow/settings.tcl

check-floorplan-selftest: $(PLACE_DIR)/place.odb
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) scripts/check_floorplan.py --turn-bank $(PLACE_DIR)/place.def $(BUILD)/selftest/bank_r0.def
	@if $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	    --placed $(BUILD)/selftest/bank_r0.def --chains $(PLACE_DIR)/scan_chains.tsv --settings flow/settings.tcl \
	    > $(BUILD)/selftest/check.log 2>&1; then \
	    echo "check-floorplan-selftest: a bank turned R0 was accepted"; exit 1; \
	else grep -i 'orientation' $(BUILD)/selftest/check.log && echo "check-floorplan-selftest: rejected as it should be"; fi
	$(PYTHON) scripts/check_floorplan.py --move-pin $(PLACE_DIR)/place.def $(BUILD)/selftest/clk_m4.def clk M4
	@if $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	    --placed $(BUILD)/selftest/clk_m4.def --chains $(PLACE_DIR)/scan_chains.tsv --settings flow/settings.tcl \
	    > $(BUILD)/selftest/check_pin.log 2>&1; then \
	    echo "check-floorplan-selftest: clk on M4 at the south edge was accepted"; exit 1; \
	else grep 'port clk is on M4' $(BUILD)/selftest/check_pin.log && echo "check-floorplan-selftest: rejected as it should be"; fi
	$(PYTHON) scripts/check_floorplan.py --change-outline $(PLACE_DIR)/place.def $(BUILD)/selftest/outline.def 450 260
	@if $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	    --placed $(BUILD)/selftest/outline.def --chains $(PLACE_DIR)/scan_chains.tsv --settings flow/settings.tcl \
	    > $(BUILD)/selftest/check_outline.log 2>&1; then \
	    echo "check-floorplan-selftest: a 450 x 260 um die was accepted"; exit 1; \
	else grep 'is not the fixed outline' $(BUILD)/selftest/check_outline.log && echo "check-floorplan-selftest: rejected as it should be"; fi

# sign-off's supply sources from the bump map and the routed straps
power-sources: $(ROUTED_DEF)
	$(PYTHON) scripts/power_sources.py $(ROUTED_DEF) --update signoff/belay_harq.toml

power-sources-check: $(ROUTED_DEF)
	$(PYTHON) scripts/power_sources.py $(ROUTED_DEF) --check signoff/belay_harq.toml

# the bad map: the VSS site over the keep-out's north-east corner kept
power-sources-selftest: $(ROUTED_DEF)
	@mkdir -p $(BUILD)/selftest
	@if $(PYTHON) scripts/power_sources.py $(ROUTED_DEF) --force-site VSS 187.5 137.5 --out $(BUILD)/selftest/sources.toml \
	    > $(BUILD)/selftest/sources.log 2>&1; then \
	    echo "power-sources-selftest: a pad over the keep-out was accepted"; exit 1; \
	else grep 'of the keep-out' $(BUILD)/selftest/sources.log && echo "power-sources-selftest: rejected as it should be"; fi

ci-flow: place flow-check flow-check-selftest check-floorplan check-floorplan-selftest

early: $(PLACE_DIR)/place.odb
	signoff run signoff/belay_harq.toml --early $(PLACE_DIR)/place.def --out $(BUILD)/signoff/early

picture: $(PLACE_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DIR)/place.def PNG=$(PLACE_DIR)/place.png openroad -no_splash -exit flow/picture.tcl

# the routed layout, as doc/images/layout.png shows it
picture-final: $(ROUTED_DEF)
	@mkdir -p $(BUILD)/final
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTED_DEF) PNG=$(BUILD)/final/belay_harq.png openroad -no_splash -exit flow/picture.tcl

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PDN_DIR) $(SPARES_DIR) $(PLACE_DIR) $(BUILD)/selftest

# project checks, where they are present
-include scripts/checks.mk
-include flow/backend.mk

# the test command of CI
.PHONY: test
test: model-test test-units bus-latency bench-lifting-all

-include tb/bench.mk
-include model/model.mk
