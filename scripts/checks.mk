include tools/checks/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_MACROS = fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
CHECK_MODELS = $(sort $(wildcard rtl/models/*.sv))
CHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SLVT_DESIGN ?= $(PLACE_DIR)/place.def
XCHECK_NETLIST ?= $(PLACE_DIR)/place.v
SCAN_NETLIST ?= $(PLACE_DIR)/place.v
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.tsv
EQUIV_NETLIST ?= $(PLACE_DIR)/place.v
EQUIV_REMOVED_PORTS = scan_out
ROUTED_DEF ?= $(BUILD)/final/belay_harq.def

.PHONY: checks checks-selftest check-slvt check-slvt-selftest xcheck xcheck-netlist xcheck-selftest \
    scan-flush scan-flush-selftest bus-layers bus-layers-selftest equivalence equivalence-selftest

checks: check-slvt xcheck xcheck-netlist scan-flush equivalence
checks-selftest: check-slvt-selftest xcheck-selftest scan-flush-selftest equivalence-selftest

$(PLACE_DIR)/place.v $(PLACE_DIR)/place.def $(PLACE_DIR)/scan_chains.tsv: $(PLACE_DIR)/place.odb

# threshold mix
check-slvt: $(SLVT_DESIGN)
	$(PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

check-slvt-selftest: $(SLVT_DESIGN)
	@mkdir -p $(CHECKS_DIR)/selftest
	sed -E 's/_ASAP7_75t_(R|L)([^A-Za-z0-9_]|$$)/_ASAP7_75t_SL\2/g' $(SLVT_DESIGN) > $(CHECKS_DIR)/selftest/all_slvt$(suffix $(SLVT_DESIGN))
	@if $(PYTHON) scripts/check_slvt.py $(CHECKS_DIR)/selftest/all_slvt$(suffix $(SLVT_DESIGN)) > $(CHECKS_DIR)/selftest/slvt.log 2>&1; then \
	    cat $(CHECKS_DIR)/selftest/slvt.log; echo "check-slvt-selftest: a design of SLVT cells only was accepted"; exit 1; \
	else grep 'SLVT share .* FAIL' $(CHECKS_DIR)/selftest/slvt.log && echo "check-slvt-selftest: rejected as it should be"; fi

# four-state reset check, on the RTL and on a netlist
$(CHECKS_DIR)/xcheck/sources.f: $(RTL_FILES) $(CHECK_MODELS) tb/xcheck_tb.sv FORCE
	@test -n "$(RTL_FILES)" || { echo "xcheck: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(RTL_FILES) $(CHECK_MODELS) tb/xcheck_tb.sv > $@

xcheck: $(CHECKS_DIR)/xcheck/sources.f
	CHECK_TOP=xcheck_tb CHECK_SOURCES=$< CHECK_DIR=$(CHECKS_DIR)/xcheck \
	$(CHECK_SIM_RTL) > $(CHECKS_DIR)/xcheck/xcheck.log 2>&1 || { grep '^xcheck' $(CHECKS_DIR)/xcheck/xcheck.log; tail -3 $(CHECKS_DIR)/xcheck/xcheck.log; exit 1; }
	@grep '^xcheck' $(CHECKS_DIR)/xcheck/xcheck.log
	@grep '^XCHECK PASS' $(CHECKS_DIR)/xcheck/xcheck.log

$(CHECKS_DIR)/cells_lvt_slvt.v: scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $@

xcheck-netlist: $(XCHECK_NETLIST) $(CHECKS_DIR)/cells_lvt_slvt.v tb/xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)/xcheck_netlist
	@printf '%s\n' $(CHECKS_DIR)/cells_lvt_slvt.v $(XCHECK_NETLIST) $(CHECK_MODELS) tb/xcheck_tb.sv > $(CHECKS_DIR)/xcheck_netlist/sources.f
	CHECK_TOP=xcheck_tb CHECK_SOURCES=$(CHECKS_DIR)/xcheck_netlist/sources.f CHECK_DIR=$(CHECKS_DIR)/xcheck_netlist \
	$(CHECK_SIM_NETLIST) > $(CHECKS_DIR)/xcheck_netlist/xcheck.log 2>&1 || { grep '^xcheck' $(CHECKS_DIR)/xcheck_netlist/xcheck.log; tail -3 $(CHECKS_DIR)/xcheck_netlist/xcheck.log; exit 1; }
	@grep '^xcheck' $(CHECKS_DIR)/xcheck_netlist/xcheck.log
	@grep '^XCHECK PASS' $(CHECKS_DIR)/xcheck_netlist/xcheck.log

# the bad design: reset synchronizers without their asynchronous clear, so the logic is never reset
RESET_SYNC_SOURCE = $(filter %/reset_sync.sv reset_sync.sv,$(RTL_FILES))

xcheck-selftest: $(RTL_FILES) $(CHECK_MODELS) tb/xcheck_tb.sv
	@test -n "$(RESET_SYNC_SOURCE)" || { echo "xcheck-selftest: no reset_sync.sv among the RTL files"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/selftest
	sed -e 's/ or negedge arst_n//' -e "s/if (!arst_n)/if (1'b0)/" $(RESET_SYNC_SOURCE) > $(CHECKS_DIR)/selftest/reset_sync.sv
	@! cmp -s $(RESET_SYNC_SOURCE) $(CHECKS_DIR)/selftest/reset_sync.sv || { echo "xcheck-selftest: the reset synchronizer was not changed"; exit 1; }
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(filter-out %reset_sync.sv,$(RTL_FILES)) \
	    $(CHECKS_DIR)/selftest/reset_sync.sv $(CHECK_MODELS) tb/xcheck_tb.sv > $(CHECKS_DIR)/selftest/xcheck_sources.f
	@if CHECK_TOP=xcheck_tb CHECK_SOURCES=$(CHECKS_DIR)/selftest/xcheck_sources.f CHECK_DIR=$(CHECKS_DIR)/selftest \
	    $(CHECK_SIM_RTL) > $(CHECKS_DIR)/selftest/xcheck.log 2>&1; then \
	    grep '^xcheck' $(CHECKS_DIR)/selftest/xcheck.log; echo "xcheck-selftest: a design that is never reset was accepted"; exit 1; \
	else grep 'unknown in' $(CHECKS_DIR)/selftest/xcheck.log; grep '^XCHECK FAIL' $(CHECKS_DIR)/selftest/xcheck.log && \
	    echo "xcheck-selftest: rejected as it should be"; fi

# scan shift through every chain
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/cells_lvt_slvt.v tb/scan_flush_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan_flush
	$(PYTHON) scripts/scan_flush.py $(SCAN_CHAINS) --settings flow/settings.tcl --header $(CHECKS_DIR)/scan_flush/scan_chains.svh
	@printf '%s\n' $(CHECKS_DIR)/cells_lvt_slvt.v $(SCAN_NETLIST) $(CHECK_MODELS) tb/scan_flush_tb.sv > $(CHECKS_DIR)/scan_flush/sources.f
	CHECK_TOP=scan_flush_tb CHECK_SOURCES=$(CHECKS_DIR)/scan_flush/sources.f CHECK_DIR=$(CHECKS_DIR)/scan_flush \
	$(CHECK_SIM_NETLIST) > $(CHECKS_DIR)/scan_flush/scan_flush.log 2>&1 || { grep -i '^scan flush' $(CHECKS_DIR)/scan_flush/scan_flush.log; tail -3 $(CHECKS_DIR)/scan_flush/scan_flush.log; exit 1; }
	@grep -i '^scan flush' $(CHECKS_DIR)/scan_flush/scan_flush.log
	@grep -q '^SCAN FLUSH PASS' $(CHECKS_DIR)/scan_flush/scan_flush.log

# the bad chain file: chain 0 one flop short of the netlist
scan-flush-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/cells_lvt_slvt.v tb/scan_flush_tb.sv
	@mkdir -p $(CHECKS_DIR)/selftest/scan_flush
	awk -F'\t' 'NR == 1 || $$1 != 0 { print; next } { held = $$0; if (length(previous)) print previous; previous = held }' \
	    $(SCAN_CHAINS) > $(CHECKS_DIR)/selftest/scan_flush/scan_chains.tsv
	$(PYTHON) scripts/scan_flush.py $(CHECKS_DIR)/selftest/scan_flush/scan_chains.tsv --settings flow/settings.tcl \
	    --header $(CHECKS_DIR)/selftest/scan_flush/scan_chains.svh > /dev/null
	@printf '%s\n' $(CHECKS_DIR)/cells_lvt_slvt.v $(SCAN_NETLIST) $(CHECK_MODELS) tb/scan_flush_tb.sv > $(CHECKS_DIR)/selftest/scan_flush/sources.f
	@if CHECK_TOP=scan_flush_tb CHECK_SOURCES=$(CHECKS_DIR)/selftest/scan_flush/sources.f CHECK_DIR=$(CHECKS_DIR)/selftest/scan_flush \
	    $(CHECK_SIM_NETLIST) > $(CHECKS_DIR)/selftest/scan_flush/scan_flush.log 2>&1; then \
	    echo "scan-flush-selftest: a chain file one flop short was accepted"; exit 1; \
	else grep -E '^scan flush: chain 0 .* wrong' $(CHECKS_DIR)/selftest/scan_flush/scan_flush.log && \
	    grep '^SCAN FLUSH FAIL' $(CHECKS_DIR)/selftest/scan_flush/scan_flush.log && echo "scan-flush-selftest: rejected as it should be"; fi

# routed share of each planned bus on its layers
bus-layers: $(ROUTED_DEF)
	$(PYTHON) scripts/bus_layers.py $(ROUTED_DEF)

bus-layers-selftest: $(ROUTED_DEF)
	@mkdir -p $(CHECKS_DIR)/selftest
	$(PYTHON) scripts/bus_layers.py $(ROUTED_DEF) --drop codeword --out $(CHECKS_DIR)/selftest/no_codeword.def
	@if $(PYTHON) scripts/bus_layers.py $(CHECKS_DIR)/selftest/no_codeword.def > $(CHECKS_DIR)/selftest/bus_layers.log 2>&1; then \
	    echo "bus-layers-selftest: a layout without the codeword bus was accepted"; exit 1; \
	else grep 'codeword: 0 nets' $(CHECKS_DIR)/selftest/bus_layers.log && echo "bus-layers-selftest: rejected as it should be"; fi

# the checks above on the routed block, with the scan chains of placement since the last stages keep them
FINAL_NETLIST ?= $(BUILD)/final/belay_harq.v
SIGNOFF_CHECKS = scan-flush xcheck-netlist check-slvt bus-layers check-floorplan-routed bus-latency power-sources-check bench-deposit views-check pin-places pin-order-kept clock-report
.PHONY: signoff-scripts check-floorplan-routed

# a metal-only change names the spares that it joins in SPARES_USED
SPARES_USED ?=
check-floorplan-routed: $(ROUTED_DEF) $(SCAN_CHAINS)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def --spares $(SPARES_DIR)/spares.def \
	    --placed $(ROUTED_DEF) --chains $(SCAN_CHAINS) --settings flow/settings.tcl $(if $(SPARES_USED),--used-spares $(SPARES_USED))

signoff-scripts: SCAN_NETLIST = $(FINAL_NETLIST)
signoff-scripts: XCHECK_NETLIST = $(FINAL_NETLIST)
signoff-scripts: SLVT_DESIGN = $(ROUTED_DEF)

# every check runs even after one has failed. The placed database is taken as up to date (-o), so that a stale
# stamp never starts the flow again under a finished layout
signoff-scripts:
	@failed=0; verdicts=; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff-scripts: running $$check"; \
	    if $(MAKE) --no-print-directory -o $(PLACE_DIR)/place.odb $$check SCAN_NETLIST=$(SCAN_NETLIST) \
	        XCHECK_NETLIST=$(XCHECK_NETLIST) SLVT_DESIGN=$(SLVT_DESIGN) ROUTED_DEF=$(ROUTED_DEF) SCAN_CHAINS=$(SCAN_CHAINS); \
	    then verdicts="$$verdicts PASS:$$check"; \
	    else verdicts="$$verdicts FAIL:$$check"; failed=$$((failed + 1)); fi; \
	done; \
	for verdict in $$verdicts; do echo "signoff-scripts: $${verdict%%:*} $${verdict#*:}"; done; \
	test $$failed -eq 0

# equivalence of a netlist with the RTL, passing on the exit status given; scan_en and scan_mode are held low
# and the scan outputs left out, and the run is made from the build folder's real path with its inputs one folder below
define equivalence_job
	@test -n "$(RTL_FILES)" || { echo "equivalence: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	@rm -rf $(BUILD)/$(1)
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): reference from the RTL, netlist $(2)"
	@$(call equiv_reference,$(BUILD)/$(1)/ref.v,$(BUILD)/$(1)/findings.txt,$(RTL_FILES)) \
	    > $(BUILD)/$(1)/reference.log 2>&1 || { tail -20 $(BUILD)/$(1)/reference.log; exit 1; }
	@$(PYTHON) scripts/drop_outputs.py $(2) $(BUILD)/$(1)/net.v $(addprefix --port ,$(EQUIV_REMOVED_PORTS))
	@sed -e 's|@WORK@|$(1)|g' -e 's|@TOP@|belay_harq|g' -e 's|@HINTS@|synth/stages|g' \
	    -e "s|@LIBERTY@|$(subst $(check_space),$(check_comma)$(check_space),$(patsubst %,'%',$(strip $(CHECK_LIBERTY))))|" \
	    -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    $(EQUIV_TEMPLATE) > $(BUILD)/$(1)/job.yaml
	@cd "$$(realpath $(BUILD))" || exit 1; start=$$(date +%s); \
	    $(EQUIV_RUN) $(1)/job.yaml > $(1)/run.log 2>&1; status=$$?; \
	    grep -h '$(EQUIV_VERDICT)' $(1)/run.log; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq $(3)
endef
check_empty :=
check_space := $(check_empty) $(check_empty)
check_comma := ,

equivalence: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	$(call equivalence_job,equivalence,$(EQUIV_NETLIST),0)

# the bad netlist: the two reset pins swapped, which must be found unequal rather than left without an answer
equivalence-selftest: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	@mkdir -p $(CHECKS_DIR)/selftest
	sed -E -e 's/\brst_n\b/reset_swap/g' -e 's/\bpresetn\b/rst_n/g' -e 's/\breset_swap\b/presetn/g' \
	    $(EQUIV_NETLIST) > $(CHECKS_DIR)/selftest/resets_swapped.v
	@! cmp -s $(EQUIV_NETLIST) $(CHECKS_DIR)/selftest/resets_swapped.v || { echo "equivalence-selftest: the netlist was not changed"; exit 1; }
	$(call equivalence_job,equivalence_selftest,$(CHECKS_DIR)/selftest/resets_swapped.v,1)
	@echo "equivalence-selftest: rejected as it should be"

# pin order of the routed block: one row a signal pin, by edge and position; doc/pin_order.csv is the committed copy
PIN_ORDER_DEF ?= $(ROUTED_DEF)
PIN_ORDER_LABEL ?=
PIN_ORDER = $(PYTHON) scripts/pin_order.py
.PHONY: pin-order pin-order-doc pin-order-selftest pin-order-kept pin-order-kept-selftest pin-places-doc pin-places pin-places-selftest clock-report clock-report-selftest \
    clock-table-selftest power-breakdown power-breakdown-selftest

pin-order: $(PIN_ORDER_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(PIN_ORDER) $(PIN_ORDER_DEF) --out $(CHECKS_DIR)/pin_order.csv $(if $(PIN_ORDER_LABEL),--label "$(PIN_ORDER_LABEL)")
	@$(PIN_ORDER) --summary $(CHECKS_DIR)/pin_order.csv
	@if diff -q -I '^#' $(CHECKS_DIR)/pin_order.csv doc/pin_order.csv > /dev/null 2>&1; then \
	    echo "pin order: doc/pin_order.csv has the same pins and positions"; \
	else echo "pin order: doc/pin_order.csv differs from this layout's; make pin-order-doc writes it anew"; fi

# the committed copy, written anew from the layout named (PIN_ORDER_LABEL, for example "run f03")
pin-order-doc: pin-order
	@test -n "$(PIN_ORDER_LABEL)" || { echo "pin-order-doc: name the layout's run in PIN_ORDER_LABEL"; exit 1; }
	cp $(CHECKS_DIR)/pin_order.csv doc/pin_order.csv

# the bad layouts: one pin without its placement, and one pin entry that cannot be read
PIN_ORDER_VICTIM = out_tvalid
pin-order-selftest: $(PIN_ORDER_DEF)
	@mkdir -p $(CHECKS_DIR)/selftest
	awk '/^PINS /{pins = 1} /^END PINS/{pins = 0} pins && $$0 ~ /^ *- $(PIN_ORDER_VICTIM) /{hit = 1} \
	    hit && /\+ (PLACED|FIXED|COVER) /{sub(/\+ (PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+ */, ""); hit = 0} {print}' \
	    $(PIN_ORDER_DEF) > $(CHECKS_DIR)/selftest/no_placement.def
	@! cmp -s $(PIN_ORDER_DEF) $(CHECKS_DIR)/selftest/no_placement.def || { echo "pin-order-selftest: the DEF was not changed"; exit 1; }
	@if $(PIN_ORDER) $(CHECKS_DIR)/selftest/no_placement.def --out $(CHECKS_DIR)/selftest/no_placement.csv \
	    > $(CHECKS_DIR)/selftest/no_placement.log 2>&1; then \
	    echo "pin-order-selftest: a pin without placement was accepted"; exit 1; \
	else grep 'pin $(PIN_ORDER_VICTIM): port 0 has no placement' $(CHECKS_DIR)/selftest/no_placement.log && \
	    echo "pin-order-selftest: rejected as it should be"; fi
	awk '/^PINS /{pins = 1} /^END PINS/{pins = 0} pins && $$0 ~ /^ *- $(PIN_ORDER_VICTIM) /{hit = 1} \
	    hit && /\+ LAYER /{sub(/\+ LAYER /, "+ LAYER_SHAPE "); hit = 0} {print}' \
	    $(PIN_ORDER_DEF) > $(CHECKS_DIR)/selftest/unreadable_pin.def
	@! cmp -s $(PIN_ORDER_DEF) $(CHECKS_DIR)/selftest/unreadable_pin.def || { echo "pin-order-selftest: the DEF was not changed"; exit 1; }
	@if $(PIN_ORDER) $(CHECKS_DIR)/selftest/unreadable_pin.def --out $(CHECKS_DIR)/selftest/unreadable_pin.csv \
	    > $(CHECKS_DIR)/selftest/unreadable_pin.log 2>&1; then \
	    echo "pin-order-selftest: a pin entry that cannot be read was accepted"; exit 1; \
	else grep "pin $(PIN_ORDER_VICTIM): cannot read" $(CHECKS_DIR)/selftest/unreadable_pin.log && \
	    echo "pin-order-selftest: rejected as it should be"; fi

# release 1.4's order along each edge, with each pin's edge, layer and direction, which release 2.0 keeps
PIN_ORDER_REFERENCE = doc/pin_order_1.4.csv
pin-order-kept: pin-order
	$(PIN_ORDER) $(CHECKS_DIR)/pin_order.csv --same-order $(PIN_ORDER_REFERENCE)

# the bad order: two neighbours on the east edge swapped
pin-order-kept-selftest: pin-order
	@mkdir -p $(CHECKS_DIR)/selftest
	awk -F, 'BEGIN { OFS = "," } /^#/ || $$3 != "east" { print; next } \
	    !held { held = $$0; next } !done { print; print held; done = 1; next } { print }' \
	    $(CHECKS_DIR)/pin_order.csv > $(CHECKS_DIR)/selftest/pin_order_swapped.csv
	@! cmp -s $(CHECKS_DIR)/pin_order.csv $(CHECKS_DIR)/selftest/pin_order_swapped.csv || { echo "pin-order-kept-selftest: the table was not changed"; exit 1; }
	@if $(PIN_ORDER) $(CHECKS_DIR)/selftest/pin_order_swapped.csv --same-order $(PIN_ORDER_REFERENCE) \
	    > $(CHECKS_DIR)/selftest/pin_order_swapped.log 2>&1; then \
	    echo "pin-order-kept-selftest: two swapped pins were accepted"; exit 1; \
	else grep 'east edge: place 0 holds' $(CHECKS_DIR)/selftest/pin_order_swapped.log && echo "pin-order-kept-selftest: rejected as it should be"; fi

# release 2.0's pin places: release 1.4's table repacked on the outline of the settings
pin-places-doc:
	$(PYTHON) scripts/repack_pins.py doc/pin_places_1.4.csv --reference-settings 414.126 275.940 --settings flow/settings.tcl \
	    --label "release 1.4's places repacked on the outline of flow/settings.tcl" --out $(PIN_PLACES)

# pins and die of the routed block against the table that the floorplan places them from
pin-places: $(PIN_ORDER_DEF)
	$(PYTHON) scripts/compare_pins.py $(PIN_ORDER_DEF) --reference $(PIN_PLACES)

# the bad layout: out_tvalid one track (96 nm) further north
pin-places-selftest: $(PIN_ORDER_DEF)
	@mkdir -p $(CHECKS_DIR)/selftest
	$(PYTHON) scripts/compare_pins.py $(PIN_ORDER_DEF) --move-pin out_tvalid 0 96 $(CHECKS_DIR)/selftest/moved_pin.def
	@! cmp -s $(PIN_ORDER_DEF) $(CHECKS_DIR)/selftest/moved_pin.def || { echo "pin-places-selftest: the DEF was not changed"; exit 1; }
	@if $(PYTHON) scripts/compare_pins.py $(CHECKS_DIR)/selftest/moved_pin.def --reference $(PIN_PLACES) \
	    > $(CHECKS_DIR)/selftest/moved_pin.log 2>&1; then \
	    echo "pin-places-selftest: a moved pin was accepted"; exit 1; \
	else grep 'pin out_tvalid:' $(CHECKS_DIR)/selftest/moved_pin.log && echo "pin-places-selftest: rejected as it should be"; fi

# power at the workload by kind of cell, by unit and by macro clock pin, from a finished sign-off run
POWER_RUN ?= $(BUILD)/signoff/belay_harq
power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) > $(CHECKS_DIR)/power_breakdown.txt; \
	    status=$$?; cat $(CHECKS_DIR)/power_breakdown.txt; exit $$status

# the bad input: a per-instance file with one field cut from a register's line
power-breakdown-selftest:
	@rm -rf $(CHECKS_DIR)/selftest/power_run
	@mkdir -p $(CHECKS_DIR)/selftest/power_run/power $(CHECKS_DIR)/selftest/power_run/activity
	cp $(POWER_RUN)/report.json $(CHECKS_DIR)/selftest/power_run/
	cp $(POWER_RUN)/activity/activity.tcl $(CHECKS_DIR)/selftest/power_run/activity/
	awk -F'\t' 'BEGIN { OFS = "\t" } !cut && $$2 ~ /^SDF/ { NF = 5; cut = 1 } { print }' $(POWER_RUN)/power/instances.tsv \
	    > $(CHECKS_DIR)/selftest/power_run/power/instances.tsv
	@! cmp -s $(POWER_RUN)/power/instances.tsv $(CHECKS_DIR)/selftest/power_run/power/instances.tsv || \
	    { echo "power-breakdown-selftest: the file was not changed"; exit 1; }
	@if $(PYTHON) scripts/power_breakdown.py $(CHECKS_DIR)/selftest/power_run > $(CHECKS_DIR)/selftest/power_breakdown.log 2>&1; then \
	    echo "power-breakdown-selftest: a line with a field missing was accepted"; exit 1; \
	else grep 'has 5 fields' $(CHECKS_DIR)/selftest/power_breakdown.log && echo "power-breakdown-selftest: rejected as it should be"; fi

# clock insertion delay and skew at each interface's port registers, on the routed database, one session a corner
CLOCK_REPORT_DB ?= $(BUILD)/final/belay_harq.odb
CLOCK_REPORT_SPEF ?= $(BUILD)/final/belay_harq.spef
CLOCK_REPORT_CORNERS = slow fast
CLOCK_REPORT_DIR = $(CHECKS_DIR)/clock_report

# release 2.0 holds no mean insertion delay to an earlier release's, since the SoC balances to its new views;
# 1.3 and 1.4 held core_clk:slow:308.9 core_clk:fast:191.8 apb_clk:slow:66.1 apb_clk:fast:38.6
CLOCK_REFERENCE =

clock-report: $(foreach corner,$(CLOCK_REPORT_CORNERS),$(CLOCK_REPORT_DIR)/$(corner).tsv)
	@$(PYTHON) scripts/clock_table.py $^ $(addprefix --reference ,$(CLOCK_REFERENCE)) > $(CLOCK_REPORT_DIR)/clock_report.txt; \
	    status=$$?; cat $(CLOCK_REPORT_DIR)/clock_report.txt; exit $$status

# the bad reference: the core clock's mean at SS taken 10.5 ps from the layout's own
clock-table-selftest: $(foreach corner,$(CLOCK_REPORT_CORNERS),$(CLOCK_REPORT_DIR)/$(corner).tsv)
	@mkdir -p $(CHECKS_DIR)/selftest
	@mean=$$(awk -F'\t' '$$1 == "all sinks" && $$2 == "core_clk" { print $$6 }' $(CLOCK_REPORT_DIR)/slow.tsv); \
	test -n "$$mean" || { echo "clock-table-selftest: no mean of core_clk in slow.tsv"; exit 1; }; \
	if $(PYTHON) scripts/clock_table.py $^ --reference core_clk:slow:$$($(PYTHON) -c "print($$mean + 10.5)") \
	    > $(CHECKS_DIR)/selftest/clock_table.log 2>&1; then \
	    echo "clock-table-selftest: a mean 10.5 ps off its reference was accepted"; exit 1; \
	else grep 'core_clk SS mean insertion .*FAIL' $(CHECKS_DIR)/selftest/clock_table.log && \
	    echo "clock-table-selftest: rejected as it should be"; fi

$(CLOCK_REPORT_DIR)/%.tsv: $(CLOCK_REPORT_DB) $(CLOCK_REPORT_SPEF) scripts/clock_report.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@rm -f $@
	IN_DB=$(CLOCK_REPORT_DB) SPEF=$(CLOCK_REPORT_SPEF) SDC=constraints/func.sdc CORNER=$* OUT=$@ \
	$(PNR) scripts/clock_report.tcl > $(@D)/$*.log 2>&1 || { grep -E '^clock report|Error' $(@D)/$*.log; rm -f $@; exit 1; }
	@grep '^clock report' $(@D)/$*.log

# the bad inputs: an interface whose ports reach no register's D input, and a placed database without a clock tree
CLOCK_SELFTEST_DB ?= $(PLACE_DIR)/place.odb
clock-report-selftest: $(CLOCK_SELFTEST_DB)
	@mkdir -p $(CHECKS_DIR)/selftest
	@if INTERFACES='{scan enable} core_clk scan_en' IN_DB=$(CLOCK_SELFTEST_DB) SPEF=none SDC=constraints/func.sdc \
	    CORNER=slow OUT=$(CHECKS_DIR)/selftest/no_registers.tsv \
	    $(PNR) scripts/clock_report.tcl > $(CHECKS_DIR)/selftest/no_registers.log 2>&1; then \
	    echo "clock-report-selftest: an interface without port registers was accepted"; exit 1; \
	else grep '^clock report: FAIL scan enable: no port registers' $(CHECKS_DIR)/selftest/no_registers.log && \
	    echo "clock-report-selftest: rejected as it should be"; fi
	@if IN_DB=$(CLOCK_SELFTEST_DB) SPEF=none SDC=constraints/func.sdc CORNER=slow OUT=$(CHECKS_DIR)/selftest/no_tree.tsv \
	    $(PNR) scripts/clock_report.tcl > $(CHECKS_DIR)/selftest/no_tree.log 2>&1; then \
	    echo "clock-report-selftest: a database without a clock tree was accepted"; exit 1; \
	else grep '^clock report: FAIL .*no clock-tree database' $(CHECKS_DIR)/selftest/no_tree.log && \
	    echo "clock-report-selftest: rejected as it should be"; fi

# the five worst paths of each mode at each corner, with where their ends sit
WORST_PATHS ?= 5
FINAL_SPEF ?= $(BUILD)/final/belay_harq.spef
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECKS_DIR)
	@for mode in func shift; do for corner in slow fast; do \
	    IN_DB=$(BUILD)/final/belay_harq.odb SPEF=$(FINAL_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode \
	    CORNER=$$corner PATHS=$(WORST_PATHS) $(PNR) flow/worst_paths.tcl > $(CHECKS_DIR)/worst_paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/worst_paths_$${mode}_$$corner.log; exit 1; }; \
	    grep '^worst paths:' $(CHECKS_DIR)/worst_paths_$${mode}_$$corner.log; done; done

# worst setup slack of each band region in both modes, for planning a metal-only change
.PHONY: region-slack
region-slack:
	@mkdir -p $(CHECKS_DIR)
	@for mode in func shift; do \
	    IN_DB=$(BUILD)/final/belay_harq.odb SPEF=$(FINAL_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=slow \
	    $(PNR) flow/region_slack.tcl > $(CHECKS_DIR)/region_slack_$$mode.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/region_slack_$$mode.log; exit 1; }; \
	    grep '^region slack:' $(CHECKS_DIR)/region_slack_$$mode.log; done

# failing endpoints by band region and path class (port, macro, bus station, clock gate enable, logic), setup at SS
# and hold at FF in both modes; PATH_CLASSES_DB and PATH_CLASSES_SPEF name another layout, such as 1.3's at 800 ps
PATH_CLASSES_DB ?= $(BUILD)/final/belay_harq.odb
PATH_CLASSES_SPEF ?= $(FINAL_SPEF)
PATH_CLASSES_BELOW ?= 0
PATH_CLASSES_DIR ?= $(CHECKS_DIR)/path_classes

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@for mode in func shift; do for corner in slow fast; do \
	    IN_DB=$(PATH_CLASSES_DB) SPEF=$(PATH_CLASSES_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    SLACK_BELOW=$(PATH_CLASSES_BELOW) DETAIL_FILE=$(PATH_CLASSES_DIR)/$${mode}_$$corner.tsv \
	    $(PNR) flow/path_classes.tcl > $(PATH_CLASSES_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(PATH_CLASSES_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    grep '^path classes:' $(PATH_CLASSES_DIR)/$${mode}_$$corner.log; done; done

# worst slack of each bus stage of the page store, for the stage budgets of the specification
.PHONY: stage-slack
stage-slack:
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
	    IN_DB=$(BUILD)/final/belay_harq.odb SPEF=$(FINAL_SPEF) SDC=constraints/func.sdc MODE=func CORNER=$$corner \
	    $(PNR) flow/stage_slack.tcl > $(CHECKS_DIR)/stage_slack_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/stage_slack_$$corner.log; exit 1; }; \
	    grep '^stage slack:' $(CHECKS_DIR)/stage_slack_$$corner.log; done
