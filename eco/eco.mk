ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_DESIGN = eco/design.json
ECO1_CONFIG = signoff/belay_harq_eco1.toml
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO1_SOURCES = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/units/*.sv tb/units/*.f))
ECO1_DIGESTS = eco/base_1.1.sha256
ECO1_COMMON = eco/netlist_change.tcl flow/settings.tcl flow/corners.tcl flow/load.tcl tools/tools.mk
ECO1_FINAL = $(ECO1_DIR)/final
ECO1_VIEWS = $(ECO1_DIR)/views
ECO1_SUB = $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) DESIGN=$(ECO1_DESIGN)
ECO1_VIEWS_MAKE = $(MAKE) --no-print-directory -o $(ECO1_FINAL)/belay_harq.odb FINAL_DIR=$(ECO1_FINAL) VIEWS_DIR=$(ECO1_VIEWS)

.PHONY: eco1-src eco1-base-check eco1-synth eco1-derive eco1-feasibility eco1-connect eco1-route eco1-final eco1-timing \
    eco1-gds eco1-views eco1-views-check eco1-equivalence eco1-bench eco1-bench-deposit eco1-units eco1-check-floorplan \
    eco1-power-sources-check eco1-signoff-scripts eco1-pin-order eco1-picture signoff

eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1_DIR)/synth/synth.v
eco1-derive: $(ECO1_DIR)/derive/registers.txt
eco1-feasibility: $(ECO1_DIR)/feasibility/feasibility_func.tsv $(ECO1_DIR)/feasibility/feasibility_shift.tsv
eco1-connect: $(ECO1_DIR)/connect/connect.odb
eco1-route: $(ECO1_DIR)/route/route.odb
eco1-final: $(ECO1_FINAL)/belay_harq.odb
eco1-timing: $(ECO1_FINAL)/timing_func.log $(ECO1_FINAL)/timing_shift.log

# patched copy of the frozen sources; rtl/ and tb/ stay those of release 1.1
$(ECO1_SRC)/patched.sha: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_SOURCES),)

$(ECO1_SRC)/applied: $(ECO1_SRC)/patched.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

# the patched RTL's synthesis is the reference of equivalence only, never an input of the layout
$(ECO1_DIR)/synth/synth.v: $(ECO1_SRC)/applied FORCE
	@$(ECO1_SUB) synth

# the rebuilt 1.1 base against the digests recorded from the release's rebuild, before any change stage
eco1-base-check:
	@cd $(BUILD) && sha256sum --check --strict $(abspath $(ECO1_DIGESTS)) || \
	    { echo "eco1: the rebuilt base differs from release 1.1"; exit 1; }
	@echo "eco1: the rebuilt base equals release 1.1"

$(ECO1_DIR)/base.sha: $(SYNTH_DIR)/synth.v $(FINAL_DIR)/belay_harq.odb $(ECO1_DIGESTS)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -o $(FINAL_DIR)/belay_harq.odb eco1-base-check
	cp $(ECO1_DIGESTS) $@

# the registers whose next state changes: the frozen synthesized netlist against the patched RTL
$(ECO1_DIR)/derive/inputs.sha: $(ECO1_DIR)/base.sha $(ECO1_DIR)/synth/synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(ECO1_DIR)/synth/synth.v $(ECO1_SRC)/rtl/*.sv tools/checks/checks.mk,)

$(ECO1_DIR)/derive/registers.txt: $(ECO1_DIR)/derive/inputs.sha
	@$(ECO1_SUB) eco1-derive-job ECO1_BASE_NETLIST=$(abspath $(SYNTH_DIR)/synth.v)
	$(EQUIV_DIFFERING) $(ECO1_DIR)/equivalence_derive/report.json > $@.new
	@mv $@.new $@
	@echo "eco1: $$(wc -l < $@) registers change their next state"; cat $@

eco1-derive-job:
	$(call equivalence_job,equivalence_derive,$(ECO1_BASE_NETLIST),1)

# slack at those registers on the extracted base, and a trial connection on placement estimates
$(ECO1_DIR)/feasibility/inputs.sha: $(ECO1_DIR)/derive/registers.txt $(FINAL_DIR)/belay_harq.odb FORCE
	$(call stamp,$(ECO1_DIR)/derive/registers.txt $(FINAL_DIR)/belay_harq.def $(FINAL_DIR)/belay_harq.spef \
	    eco/feasibility.tcl $(ECO1_COMMON) constraints/func.sdc constraints/shift.sdc,)

$(ECO1_DIR)/feasibility/feasibility_%.tsv: $(ECO1_DIR)/feasibility/inputs.sha
	IN_DB=$(FINAL_DIR)/belay_harq.odb SPEF=$(FINAL_DIR)/belay_harq.spef SDC=constraints/$*.sdc MODE=$* \
	REGISTERS=$(ECO1_DIR)/derive/registers.txt OUT_DIR=$(@D) \
	$(PNR) eco/feasibility.tcl > $(@D)/feasibility_$*.log 2>&1 || { tail -20 $(@D)/feasibility_$*.log; exit 1; }
	@grep '^feasibility:' $(@D)/feasibility_$*.log

# spares joined on a copy of the routed base; the derived registers must be those that the change touches
$(ECO1_DIR)/connect/inputs.sha: $(ECO1_DIR)/feasibility/feasibility_func.tsv $(ECO1_DIR)/feasibility/feasibility_shift.tsv FORCE
	$(call stamp,$(ECO1_DIR)/derive/registers.txt $(FINAL_DIR)/belay_harq.def eco/connect.tcl $(ECO1_COMMON),)

$(ECO1_DIR)/connect/connect.odb: $(ECO1_DIR)/connect/inputs.sha
	IN_DB=$(FINAL_DIR)/belay_harq.odb REGISTERS=$(ECO1_DIR)/derive/registers.txt OUT_DIR=$(@D) \
	$(PNR) eco/connect.tcl > $(@D)/connect.log 2>&1 || { tail -20 $(@D)/connect.log; exit 1; }
	@grep '^connect:' $(@D)/connect.log

# the touched nets routed again, and nothing else
$(ECO1_DIR)/route/inputs.sha: $(ECO1_DIR)/connect/connect.odb FORCE
	$(call stamp,$(FINAL_DIR)/belay_harq.def $(ECO1_DIR)/connect/connect.def eco/route.tcl constraints/func.sdc $(ECO1_COMMON),)

$(ECO1_DIR)/route/route.odb: $(ECO1_DIR)/route/inputs.sha
	IN_DB=$(FINAL_DIR)/belay_harq.odb SDC=constraints/func.sdc OUT_DIR=$(@D) \
	$(PNR) eco/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@cmp -s $(@D)/touched_nets.txt $(ECO1_DIR)/connect/touched_nets.txt || \
	    { echo "eco1: the route stage touched other nets than the connect stage"; exit 1; }
	@grep -E '^route:|DRT-0199|ANT-' $(@D)/route.log | tail -4

# extraction, the final database and views of the change; the views are made by the 1.1 rules with FINAL_DIR
# set to this folder, which leave this database to the rule below
ifneq ($(FINAL_DIR),$(ECO1_FINAL))
$(ECO1_FINAL)/inputs.sha: $(ECO1_DIR)/route/route.odb FORCE
	$(call stamp,$(ECO1_DIR)/route/route.def eco/final.tcl constraints/func.sdc $(ECO1_COMMON),)

$(ECO1_FINAL)/belay_harq.odb: $(ECO1_FINAL)/inputs.sha
	rm -rf $(ECO1_VIEWS) $(ECO1_FINAL)/belay_harq.gds
	IN_DB=$(ECO1_DIR)/route/route.odb SDC=constraints/func.sdc OUT_DIR=$(ECO1_FINAL) \
	$(PNR) eco/final.tcl > $(ECO1_FINAL)/final.log 2>&1 || { tail -20 $(ECO1_FINAL)/final.log; exit 1; }
	@! grep -E '$(STA_UNMATCHED)' $(ECO1_FINAL)/final.log
	@grep -E '^slow:|^fast:|violations' $(ECO1_FINAL)/final.log
	cp $(ECO1_DIR)/connect/scan_chains.tsv $(ECO1_DIR)/connect/used_spares.tsv $(ECO1_FINAL)/
endif

# both modes at SS, TT and FF, with the paths through the change
$(ECO1_FINAL)/timing_%.log: $(ECO1_FINAL)/belay_harq.odb eco/timing.tcl constraints/%.sdc
	IN_DB=$(ECO1_FINAL)/belay_harq.odb SPEF=$(ECO1_FINAL)/belay_harq.spef SDC=constraints/$*.sdc MODE=$* OUT_DIR=$(ECO1_FINAL) \
	$(PNR) eco/timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep '^timing:' $@

eco1-gds: $(ECO1_FINAL)/belay_harq.odb
	@$(ECO1_VIEWS_MAKE) $(ECO1_FINAL)/belay_harq.gds

eco1-views: eco1-gds
	@$(ECO1_VIEWS_MAKE) views

eco1-views-check: eco1-views
	@$(ECO1_VIEWS_MAKE) views-check

# project checks on the changed layout
ECO1_CHECK_VARS = FINAL_NETLIST=$(ECO1_FINAL)/belay_harq.v ROUTED_DEF=$(ECO1_FINAL)/belay_harq.def \
    SCAN_CHAINS=$(ECO1_FINAL)/scan_chains.tsv SPARES_USED=$(ECO1_FINAL)/used_spares.tsv DESIGN=$(ECO1_DESIGN) \
    BENCH_DIR=$(ECO1_DIR)/tb CHECKS_DIR=$(ECO1_DIR)/checks

eco1-equivalence: $(ECO1_FINAL)/belay_harq.odb $(ECO1_DIR)/synth/synth.v
	@$(ECO1_SUB) -o $(ECO1_FINAL)/belay_harq.odb equivalence EQUIV_NETLIST=$(abspath $(ECO1_FINAL)/belay_harq.v)

eco1-check-floorplan:
	@$(MAKE) --no-print-directory -o $(PLACE_DIR)/place.odb check-floorplan-routed $(ECO1_CHECK_VARS)

eco1-power-sources-check:
	$(PYTHON) scripts/power_sources.py $(ECO1_FINAL)/belay_harq.def --check $(ECO1_CONFIG)

eco1-bench: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory bench $(ECO1_CHECK_VARS)

eco1-bench-deposit: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory bench-deposit $(ECO1_CHECK_VARS)

# the register unit's bench on the patched copy
eco1-units: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_DIR)/tb/units/apb
	@sed -e 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/tb/units/apb_tb.f > $(ECO1_DIR)/tb/units/apb/sources.f
	@CHECK_TOP=apb_tb CHECK_SOURCES=$(ECO1_DIR)/tb/units/apb/sources.f CHECK_DIR=$(ECO1_DIR)/tb/units/apb \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $(ECO1_DIR)/tb/units/apb/run.log 2>&1; status=$$?; \
	    if test $$status -eq 0 && $(call bench_judge,$(ECO1_DIR)/tb/units/apb/run.log,UNIT PASS,UNIT FAIL); then \
	        echo "PASS  unit apb on the patched RTL"; \
	    else echo "FAIL  unit apb on the patched RTL (exit $$status)"; exit 1; fi

eco1-signoff-scripts: $(ECO1_FINAL)/belay_harq.odb eco1-views
	@$(MAKE) --no-print-directory signoff-scripts $(ECO1_CHECK_VARS) \
	    SIGNOFF_CHECKS="scan-flush xcheck-netlist check-slvt bus-layers check-floorplan-routed bus-latency bench-deposit" \
	    || status=1; \
	for check in eco1-power-sources-check eco1-units eco1-views-check; do \
	    echo "eco1: running $$check"; $(MAKE) --no-print-directory $$check || status=1; done; exit $${status:-0}

eco1-pin-order: $(ECO1_FINAL)/belay_harq.odb
	@$(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=$(ECO1_FINAL)/belay_harq.def

eco1-picture: $(ECO1_FINAL)/belay_harq.odb
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_FINAL)/belay_harq.def PNG=$(ECO1_FINAL)/belay_harq.png \
	    USED_SPARES=$(ECO1_FINAL)/used_spares.tsv openroad -no_splash -exit flow/picture.tcl

# release 1.2: the change's configuration on the changed layout, then the project's checks on it; both run
SIGNOFF_FLAGS ?=
signoff: eco1-gds eco1-views eco1-timing
	@status=0; signoff run $(ECO1_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/belay_harq_eco1 $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory eco1-signoff-scripts || status=1; exit $$status
