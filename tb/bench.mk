include tools/checks/checks.mk

BENCH_DIR ?= $(BUILD)/tb
BENCH_THREADS ?= 3
BENCH_TIMEOUT_S ?= 300
VERILATOR ?= verilator

BENCH_MODELS = $(sort $(wildcard rtl/models/*.sv))
BENCH_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_READ = $(PYTHON) -c 'import json, sys; d = json.load(open("$(DESIGN)")); print(eval(sys.argv[1]))'
BENCH_TOP := $(shell $(BENCH_READ) 'd["bench"]["top"]' 2>/dev/null)
BENCH_FILES := $(shell $(BENCH_READ) '" ".join(d["bench"]["files"])' 2>/dev/null)
BENCH_TIMESCALE := $(shell $(BENCH_READ) 'd["bench"].get("timescale") or "1ns/1ps"' 2>/dev/null)
BENCH_PERIOD := $(shell $(BENCH_READ) 'd["clocks"][0]["period_ns"]' 2>/dev/null)
BENCH_BIN = $(BENCH_DIR)/top/V$(BENCH_TOP)

UNIT_DIR = $(BENCH_DIR)/units
UNIT_VECTORS = seed1 seed2 seed5 throughput

# unit runs, each with its name, top, vector set (- for none) and plusargs
define UNIT_RUNS
apb apb_tb -
ctrl ctrl_tb -
ctrl_reset ctrl_reset_tb -
event_port event_port_tb - +seed=1
event_port_seed2 event_port_tb - +seed=2
event_port_equal_data event_port_tb - +seed=3 +equal_data
event_port_reset_toggle event_port_tb - +seed=4 +ready_toggle +resets=6
event_port_reset_stall event_port_tb - +seed=5 +ready_stall=400 +resets=4
event_port_resets event_port_tb - +seed=6 +resets=2
ingest ingest_tb -
ldpc_enc ldpc_enc_tb -
macro_gates macro_gates_tb -
pstore pstore_tb -
sched sched_tb -
wrappers wrappers_tb -
segmenter_seed1 segmenter_tb seed1 +seed=1 +latency=5
segmenter_seed2_latency6 segmenter_tb seed2 +seed=2 +latency=6
segmenter_seed5_ready10 segmenter_tb seed5 +seed=5 +latency=6 +ready=10
segmenter_reset segmenter_tb seed1 +seed=1 +reset_at=1500
segmenter_throughput segmenter_tb throughput +throughput
rate_match_seed1 rate_match_tb seed1 +seed=1
rate_match_seed5_slow rate_match_tb seed5 +seed=5 +valid=20 +ready=10
rate_match_ready_toggle rate_match_tb seed1 +seed=1 +ready_toggle
rate_match_ready_toggle_phase1 rate_match_tb seed1 +seed=1 +ready_toggle +ready_phase=1
rate_match_ready_stall rate_match_tb seed1 +seed=1 +ready_stall=300
rate_match_reset rate_match_tb seed2 +seed=2 +reset_at=3000
rate_match_throughput rate_match_tb throughput +throughput
rate_match_zero_data rate_match_tb seed1 +seed=1 +zero_data +valid=20
rate_match_zero_data_toggle rate_match_tb seed1 +seed=1 +zero_data +ready_toggle
rate_match_reset_toggle rate_match_tb seed2 +seed=2 +ready_toggle +reset_at=1500 +resets=4 +reset_gap=1500 +reset_mid
rate_match_reset_stall rate_match_tb seed1 +seed=1 +ready_stall=300 +reset_at=3000 +resets=3 +reset_gap=20000 +reset_wait=200
endef
export UNIT_RUNS

.PHONY: test-units macro-gates-selftest ctrl-reset-selftest sched-selftest pages-selftest stream-ready-selftest bus-latency bus-latency-selftest bench bench-build bench-deposit \
    reset-gate-selftest bench-lifting-all lifting-set-selftest lifting-set-sweep

# a log passes when the run exited 0, printed no fail line and its last verdict line is the pass line
# $(1) log, $(2) pass line, $(3) fail pattern
bench_judge = test -s $(1) && ! grep -q -E '$(3)|%Error|Assertion failed' $(1) && \
    test "$$(grep -E '^$(2)$$|$(3)' $(1) | tail -1)" = "$(2)"

test-units:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for set in $(UNIT_VECTORS); do \
	    rm -rf $(UNIT_DIR)/vectors/$$set; \
	    case $$set in \
	        seed*) options="--seed $${set#seed}" ;; \
	        *) options="--$$set" ;; \
	    esac; \
	    $(PYTHON) tb/units/gen_chain_vectors.py --out $(UNIT_DIR)/vectors/$$set $$options > $(UNIT_DIR)/vectors_$$set.log 2>&1 \
	        || { echo "FAIL  vectors $$set (exit $$?): $$(tail -1 $(UNIT_DIR)/vectors_$$set.log)"; failed=$$((failed + 1)); }; \
	done; \
	printf '%s\n' "$$UNIT_RUNS" | { \
	    while read -r name top set args; do \
	        test -n "$$name" || continue; \
	        mkdir -p $(UNIT_DIR)/$$name; \
	        log=$(UNIT_DIR)/$$name/run.log; \
	        rm -f $$log; \
	        vectors=; \
	        test "$$set" = - || vectors=+vectors=$(UNIT_DIR)/vectors/$$set; \
	        label="$$(echo $$top $$args)"; \
	        start=$$(date +%s); \
	        CHECK_TOP=$$top CHECK_SOURCES=tb/units/$$top.f CHECK_DIR=$(UNIT_DIR)/$$name \
	            timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) $$vectors $$args > $$log 2>&1; \
	        status=$$?; \
	        seconds=$$(( $$(date +%s) - start )); \
	        if test $$status -eq 0 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	            echo "PASS  unit $$name ($$label, $$seconds s)"; \
	        else \
	            echo "FAIL  unit $$name ($$label, exit $$status): $$(grep -m1 -E 'ERROR|[Ee]rror' $$log || tail -1 $$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	    test $$failed -eq 0; \
	}

# the macro-gate bench must reject a register-file read clock held low in an access cycle and a
# clock pulse at the 2048x39 macro in an idle cycle, both made by the define MACRO_GATES_STUCK
MACRO_GATES_SELFTEST_DIR = $(UNIT_DIR)/macro_gates_selftest

$(MACRO_GATES_SELFTEST_DIR)/sources.f: tb/units/macro_gates_tb.f FORCE
	@mkdir -p $(@D)
	@{ echo +define+MACRO_GATES_STUCK; cat tb/units/macro_gates_tb.f; } > $@

macro-gates-selftest: $(MACRO_GATES_SELFTEST_DIR)/sources.f
	@log=$(MACRO_GATES_SELFTEST_DIR)/run.log; \
	rm -f $$log; \
	if CHECK_TOP=macro_gates_tb CHECK_SOURCES=$< CHECK_DIR=$(MACRO_GATES_SELFTEST_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $$log 2>&1 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "macro-gates-selftest: a stuck read gate and an edge in an idle cycle were accepted"; exit 1; \
	else grep -m1 'rf_64x64 read: no rising edge at the macro clock pin in an access cycle' $$log && \
	    grep -m1 'sram_2048x39: 1 rising edge(s) at the macro clock pin in an idle cycle' $$log && \
	    grep -q '^UNIT FAIL$$' $$log && \
	    echo "macro-gates-selftest: rejected as it should be" || \
	    { echo "macro-gates-selftest: the run did not fail on the broken gates: $$(tail -1 $$log)"; exit 1; }; fi

# the core-reset bench must reject a queue entry whose gate stays off through the first push after
# a reset, made by the define CTRL_RESET_BROKEN
CTRL_RESET_SELFTEST_DIR = $(UNIT_DIR)/ctrl_reset_selftest

$(CTRL_RESET_SELFTEST_DIR)/sources.f: tb/units/ctrl_reset_tb.f FORCE
	@mkdir -p $(@D)
	@{ echo +define+CTRL_RESET_BROKEN; cat tb/units/ctrl_reset_tb.f; } > $@

ctrl-reset-selftest: $(CTRL_RESET_SELFTEST_DIR)/sources.f
	@log=$(CTRL_RESET_SELFTEST_DIR)/run.log; \
	rm -f $$log; \
	if CHECK_TOP=ctrl_reset_tb CHECK_SOURCES=$< CHECK_DIR=$(CTRL_RESET_SELFTEST_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $$log 2>&1 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "ctrl-reset-selftest: a queue entry gated off through the first push after a reset was accepted"; exit 1; \
	else grep -m1 'queue granted pre-reset transmit' $$log && \
	    grep -m1 'job of pre-reset transmit g=4101 taken after the reset' $$log && \
	    grep -q '^UNIT FAIL' $$log && \
	    echo "ctrl-reset-selftest: rejected as it should be" || \
	    { echo "ctrl-reset-selftest: the run did not fail on the broken gate: $$(tail -1 $$log)"; exit 1; }; fi

# the scheduler bench must reject a minimum whose last level takes its eligibility from the odd side of each
# pair alone, so that a transmit eligible by itself in entries 0 to 7 or 16 to 23 is never granted, and a
# queue that drops a broadcast arriving in the cycle of a grant
SCHED_SELFTEST_DIR = $(UNIT_DIR)/sched_selftest
SCHED_BROADCAST_SELFTEST_DIR = $(UNIT_DIR)/sched_broadcast_selftest

$(SCHED_SELFTEST_DIR)/sched.sv: rtl/sched.sv
	@mkdir -p $(@D)
	sed -e 's/^      l4_key\[i\]\[10\] = m2_key\[2\*i+1\]\[10\] & m2_key\[2\*i\]\[10\];$$/      l4_key[i][10] = m2_key[2*i+1][10];/' $< > $@
	@! cmp -s $< $@ || { echo "sched-selftest: the eligibility line was not found"; rm -f $@; exit 1; }

$(SCHED_SELFTEST_DIR)/sources.f: tb/units/sched_tb.f FORCE
	@mkdir -p $(@D)
	@sed -e 's|^rtl/sched\.sv$$|$(SCHED_SELFTEST_DIR)/sched.sv|' $< > $@
	@grep -q -x '$(SCHED_SELFTEST_DIR)/sched.sv' $@ || { echo "sched-selftest: rtl/sched.sv is not in the file list"; rm -f $@; exit 1; }

$(SCHED_BROADCAST_SELFTEST_DIR)/sched.sv: rtl/sched.sv
	@mkdir -p $(@D)
	sed -e 's/^\( *q_ready\[i\] <= src_ready | (src_valid & bcast_valid\) & (src_process == bcast_process));$$/\1 \& ~remove \& (src_process == bcast_process));/' $< > $@
	@! cmp -s $< $@ || { echo "sched-selftest: the broadcast line was not found"; rm -f $@; exit 1; }

$(SCHED_BROADCAST_SELFTEST_DIR)/sources.f: tb/units/sched_tb.f FORCE
	@mkdir -p $(@D)
	@sed -e 's|^rtl/sched\.sv$$|$(SCHED_BROADCAST_SELFTEST_DIR)/sched.sv|' $< > $@
	@grep -q -x '$(SCHED_BROADCAST_SELFTEST_DIR)/sched.sv' $@ || { echo "sched-selftest: rtl/sched.sv is not in the file list"; rm -f $@; exit 1; }

sched-selftest: $(SCHED_SELFTEST_DIR)/sources.f $(SCHED_SELFTEST_DIR)/sched.sv \
    $(SCHED_BROADCAST_SELFTEST_DIR)/sources.f $(SCHED_BROADCAST_SELFTEST_DIR)/sched.sv
	@wrong=0; \
	log=$(SCHED_SELFTEST_DIR)/run.log; \
	rm -f $$log; \
	if CHECK_TOP=sched_tb CHECK_SOURCES=$(SCHED_SELFTEST_DIR)/sources.f CHECK_DIR=$(SCHED_SELFTEST_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $$log 2>&1 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "sched-selftest: a minimum blind to half of the queue's eligible entries was accepted"; wrong=$$((wrong + 1)); \
	elif grep -m1 'transmit .* not granted' $$log && grep -q '^UNIT FAIL$$' $$log; then :; \
	else echo "sched-selftest: the run did not fail on a transmit not granted: $$(tail -1 $$log)"; wrong=$$((wrong + 1)); fi; \
	log=$(SCHED_BROADCAST_SELFTEST_DIR)/run.log; \
	rm -f $$log; \
	if CHECK_TOP=sched_tb CHECK_SOURCES=$(SCHED_BROADCAST_SELFTEST_DIR)/sources.f CHECK_DIR=$(SCHED_BROADCAST_SELFTEST_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $$log 2>&1 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "sched-selftest: a broadcast lost in the cycle of a grant was accepted"; wrong=$$((wrong + 1)); \
	elif grep -m1 -E 'broadcast at grant, .*: (first offer after the grant is|no offer in)' $$log && \
	    grep -q '^UNIT FAIL$$' $$log; then :; \
	else echo "sched-selftest: the run did not fail on a broadcast lost at a grant: $$(tail -1 $$log)"; wrong=$$((wrong + 1)); fi; \
	test $$wrong -eq 0 && echo "sched-selftest: rejected as it should be"

# the control bench must reject a free list that offers the stale head_next after a release appended in the
# cycle of a pop. the copy of rtl/page_alloc.sv sets head_next_ok in every append that leaves a page on the
# list, as 'count_popped == 9'd1' stuck at 1 does for head_next_ok alone, and leaves head and head_next as they are
PAGES_SELFTEST_DIR = $(UNIT_DIR)/pages_selftest

$(PAGES_SELFTEST_DIR)/page_alloc.sv: rtl/page_alloc.sv
	@mkdir -p $(@D)
	sed -e '/^        end else if (count_popped == 9'\''d1) begin$$/,/^        end$$/{' \
	    -e 's/^          head_next_ok <= 1'\''b0;$$/          head_next_ok <= 1'\''b1;/' \
	    -e 's/^        end$$/        end else begin\n          head_next_ok <= 1'\''b1;\n        end/' -e '}' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 3 || { echo "pages-selftest: the head_next_ok branch was not found"; rm -f $@; exit 1; }

$(PAGES_SELFTEST_DIR)/sources.f: tb/units/ctrl_tb.f FORCE
	@mkdir -p $(@D)
	@sed -e 's|^rtl/page_alloc\.sv$$|$(PAGES_SELFTEST_DIR)/page_alloc.sv|' $< > $@
	@grep -q -x '$(PAGES_SELFTEST_DIR)/page_alloc.sv' $@ || { echo "pages-selftest: rtl/page_alloc.sv is not in the file list"; rm -f $@; exit 1; }

pages-selftest: $(PAGES_SELFTEST_DIR)/sources.f $(PAGES_SELFTEST_DIR)/page_alloc.sv
	@log=$(PAGES_SELFTEST_DIR)/run.log; \
	rm -f $$log; \
	if CHECK_TOP=ctrl_tb CHECK_SOURCES=$< CHECK_DIR=$(PAGES_SELFTEST_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $$log 2>&1 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "pages-selftest: a page offered twice after an append in the cycle of a pop was accepted"; exit 1; \
	else sed -n -e '/^release appended in the cycle of an ingest pop$$/,/^append at pop, /p' $$log | \
	    grep -m1 -E 'page [0-9]+ popped while block [0-9]+ holds it' && \
	    grep -q -E '^append at pop, .* pops after it$$' $$log && grep -q '^UNIT FAIL' $$log && \
	    echo "pages-selftest: rejected as it should be" || \
	    { echo "pages-selftest: the run did not fail on a page popped twice: $$(tail -1 $$log)"; exit 1; }; fi

# both stream benches must reject a unit that takes its tready a cycle late, made by the define
# STREAM_READY_LATE, with a duplicated or lost beat
STREAM_READY_SELFTEST_DIR = $(UNIT_DIR)/stream_ready_selftest
STREAM_READY_BENCHES = event_port_tb rate_match_tb

$(STREAM_READY_SELFTEST_DIR)/%/sources.f: tb/units/%.f FORCE
	@mkdir -p $(@D)
	@{ echo +define+STREAM_READY_LATE; cat $<; } > $@

# the rate matcher's bench must also name a beat inside a packet in its zero-data mode, and reject a unit that
# keeps its beat through a core reset and leaves later resets a cycle late (define RATE_MATCH_RESET_BROKEN)
$(STREAM_READY_SELFTEST_DIR)/rate_match_reset/sources.f: tb/units/rate_match_tb.f FORCE
	@mkdir -p $(@D)
	@{ echo +define+RATE_MATCH_RESET_BROKEN; cat $<; } > $@

stream-ready-selftest: $(STREAM_READY_SELFTEST_DIR)/rate_match_reset/sources.f

# the event port's bench must also name a beat before the end of the stream in its equal-data mode, and reject
# each fault of the define EVENT_PORT_FAULTS with the message of the check that it breaks
$(STREAM_READY_SELFTEST_DIR)/event_port_faults/sources.f: tb/units/event_port_tb.f FORCE
	@mkdir -p $(@D)
	@{ echo +define+EVENT_PORT_FAULTS; cat $<; } > $@

stream-ready-selftest: $(STREAM_READY_SELFTEST_DIR)/event_port_faults/sources.f

stream-ready-selftest: $(foreach top,$(STREAM_READY_BENCHES),$(STREAM_READY_SELFTEST_DIR)/$(top)/sources.f)
	@dir=$(STREAM_READY_SELFTEST_DIR); \
	rm -rf $$dir/vectors; \
	$(PYTHON) tb/units/gen_chain_vectors.py --out $$dir/vectors --seed 1 > $$dir/vectors.log 2>&1 || \
	    { echo "stream-ready-selftest: no vectors: $$(tail -1 $$dir/vectors.log)"; exit 1; }; \
	wrong=0; \
	for top in $(STREAM_READY_BENCHES); do \
	    log=$$dir/$$top/run.log; \
	    rm -f $$log; \
	    if CHECK_TOP=$$top CHECK_SOURCES=$$dir/$$top/sources.f CHECK_DIR=$$dir/$$top \
	        timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) +seed=1 +vectors=$$dir/vectors > $$log 2>&1 && \
	        $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	        echo "stream-ready-selftest: $$top accepted a tready taken a cycle late"; wrong=$$((wrong + 1)); \
	    elif grep -m1 -E '(duplicate|lost) beat:' $$log && grep -q '^UNIT FAIL$$' $$log; then :; \
	    else echo "stream-ready-selftest: $$top did not fail on a duplicated or lost beat: $$(tail -1 $$log)"; \
	        wrong=$$((wrong + 1)); fi; \
	done; \
	log=$$dir/rate_match_tb/zero_data.log; \
	rm -f $$log; \
	if CHECK_TOP=rate_match_tb CHECK_SOURCES=$$dir/rate_match_tb/sources.f CHECK_DIR=$$dir/rate_match_tb \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) +seed=1 +zero_data +ready_toggle +vectors=$$dir/vectors > $$log 2>&1 && \
	    $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "stream-ready-selftest: rate_match_tb with zero data accepted a tready taken a cycle late"; wrong=$$((wrong + 1)); \
	elif grep -E '(duplicate|lost) beat:' $$log | \
	    awk '{ for (i = 1; i + 3 <= NF; i++) if ($$i == "beat" && $$(i + 2) == "of") { if ($$(i + 1) + 1 < $$(i + 3) + 0) { print; exit } break } }' | \
	    grep . && grep -q '^UNIT FAIL$$' $$log; then :; \
	else echo "stream-ready-selftest: rate_match_tb with zero data named no beat before the end of its packet: $$(tail -1 $$log)"; \
	    wrong=$$((wrong + 1)); fi; \
	log=$$dir/rate_match_reset/run.log; \
	rm -f $$log; \
	if CHECK_TOP=rate_match_tb CHECK_SOURCES=$$dir/rate_match_reset/sources.f CHECK_DIR=$$dir/rate_match_reset \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) +seed=1 +ready_stall=300 +reset_at=3000 +resets=3 +reset_gap=20000 \
	    +reset_wait=200 +vectors=$$dir/vectors > $$log 2>&1 && $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "stream-ready-selftest: rate_match_tb accepted a beat kept through a core reset"; wrong=$$((wrong + 1)); \
	elif grep -m1 'out_tvalid high in reset' $$log && grep -m1 'stale beat after the reset:' $$log && \
	    grep -m1 'first beat after the reset without tuser bit 0' $$log && \
	    grep -m1 -E 'first column after the reset taken [0-9]+ cycles after it was offered' $$log && \
	    grep -q '^UNIT FAIL$$' $$log; then :; \
	else echo "stream-ready-selftest: rate_match_tb did not fail on a beat kept through a core reset: $$(tail -1 $$log)"; \
	    wrong=$$((wrong + 1)); fi; \
	log=$$dir/event_port_tb/equal_data.log; \
	rm -f $$log; \
	if CHECK_TOP=event_port_tb CHECK_SOURCES=$$dir/event_port_tb/sources.f CHECK_DIR=$$dir/event_port_tb \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) +seed=1 +equal_data > $$log 2>&1 && \
	    $(call bench_judge,$$log,UNIT PASS,UNIT FAIL); then \
	    echo "stream-ready-selftest: event_port_tb with equal data accepted a tready taken a cycle late"; wrong=$$((wrong + 1)); \
	elif beat=$$(grep -m1 -o -E '(duplicate|lost) beat: beat [0-9]+' $$log | grep -o -E '[0-9]+$$') && \
	    total=$$(sed -n -e 's/^cycles .*, beats \([0-9]*\),.*/\1/p' $$log) && test -n "$$total" && test $$beat -lt $$total && \
	    grep -m1 -E '(duplicate|lost) beat:' $$log && \
	    grep -m1 -E 'duplicate beat: beat [0-9]+ at cycle [0-9]+ offers event' $$log && \
	    grep -m1 -E 'lost beat: beat [0-9]+ .* withdrawn at cycle' $$log && \
	    grep -m1 'events held, more than the FIFO and the output register take' $$dir/event_port_tb/run.log && \
	    grep -q '^UNIT FAIL$$' $$log; then :; \
	else echo "stream-ready-selftest: event_port_tb with equal data named no beat before the end of its stream: $$(tail -1 $$log)"; \
	    wrong=$$((wrong + 1)); fi; \
	n=0; \
	for run in 'reset_open|+ready_stall=400 +resets=2|event_tvalid high at clock edge 2 of a core reset;source ready 1111 at clock edge 2 of a core reset;source ready 1111 before core_ready;stale beat: beat [0-9]+ .* offered at cycle' \
	    'first_ready|+ready_toggle +resets=2|duplicate beat: beat [0-9]+ at cycle [0-9]+ repeats event 80000000' \
	    'hide_first|+ready_toggle +resets=2|the first beat after a core reset must be the core-reset event' \
	    'hide_first|+ready_toggle +resets=2 +equal_data|lost beat: beat [0-9]+ \(event 80000000, .* not offered' \
	    'small_fifo|+ready_stall=400|source [a-z]+ refused with 8 events held'; do \
	    n=$$((n + 1)); fault=$${run%%|*}; rest=$${run#*|}; args=$${rest%%|*}; wants=$${rest#*|}; \
	    log=$$dir/event_port_faults/$$fault.$$n.log; \
	    rm -f $$log; \
	    CHECK_TOP=event_port_tb CHECK_SOURCES=$$dir/event_port_faults/sources.f CHECK_DIR=$$dir/event_port_faults \
	        timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) +seed=1 +fault=$$fault $$args > $$log 2>&1; \
	    missing=; \
	    while test -n "$$wants"; do \
	        want=$${wants%%;*}; \
	        grep -m1 -E "$$want" $$log || missing="$$want"; \
	        if test "$$want" = "$$wants"; then wants=; else wants=$${wants#*;}; fi; \
	    done; \
	    if test -n "$$missing" || ! grep -q '^UNIT FAIL$$' $$log; then \
	        echo "stream-ready-selftest: event_port_tb with +fault=$$fault $$args did not fail with '$$missing': $$(tail -1 $$log)"; \
	        wrong=$$((wrong + 1)); fi; \
	done; \
	test $$wrong -eq 0 && echo "stream-ready-selftest: rejected as it should be"

# the sign-off bench's reset_core run on a bad design: ingest_tready without its reset gate, which must fail
RESET_GATE_DIR = $(BENCH_DIR)/reset_gate
RESET_GATE_RUN = +test=reset_core

$(RESET_GATE_DIR)/belay_harq.sv: rtl/belay_harq.sv
	@mkdir -p $(@D)
	sed -e 's/^  assign ingest_tready = ingest_tready_int & core_rst_n;$$/  assign ingest_tready = ingest_tready_int;/' $< > $@
	@! cmp -s $< $@ || { echo "reset-gate-selftest: the gate was not removed"; rm -f $@; exit 1; }

$(RESET_GATE_DIR)/sources.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(RESET_GATE_DIR)/belay_harq.sv FORCE
	@test -n "$(RTL_FILES)" || { echo "reset-gate-selftest: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	@test -n "$(BENCH_FILES)" || { echo "reset-gate-selftest: no bench files in $(DESIGN)"; exit 1; }
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(patsubst rtl/belay_harq.sv,$(@D)/belay_harq.sv,$(RTL_FILES)) \
	    $(BENCH_MODELS) $(BENCH_FILES) > $@

reset-gate-selftest: $(RESET_GATE_DIR)/sources.f
	@log=$(RESET_GATE_DIR)/run.log; rm -f $$log; \
	if CHECK_TOP=$(BENCH_TOP) CHECK_SOURCES=$< CHECK_DIR=$(RESET_GATE_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) $(RESET_GATE_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && \
	    $(call bench_judge,$$log,BENCH PASS,BENCH FAIL); then \
	    echo "reset-gate-selftest: ingest_tready without its reset gate was accepted"; exit 1; \
	else grep -m1 'a handshake output is high at an edge with rst_n low' $$log && grep -q '^BENCH FAIL' $$log && \
	    echo "reset-gate-selftest: rejected as it should be" || \
	    { echo "reset-gate-selftest: the run did not fail on the open port: $$(tail -1 $$log)"; exit 1; }; fi

# the sign-off bench's lifting run on vectors at every lifting size, in the simulator. the generator writes them
# into the build folder, since the held case files stay as they are
LIFTING_ALL_DIR = $(BENCH_DIR)/lifting_all
LIFTING_ALL_RUN = +test=lifting +cases=$(LIFTING_ALL_DIR)/cases +period_ns=$(BENCH_PERIOD)

$(LIFTING_ALL_DIR)/cases/transmits.hex: tb/gen_cases.py $(wildcard model/*.py)
	@mkdir -p $(@D)
	@$(PYTHON) tb/gen_cases.py --every-lifting-size --out $(@D) > $(LIFTING_ALL_DIR)/vectors.log 2>&1 || \
	    { echo "bench-lifting-all: no vectors: $$(tail -1 $(LIFTING_ALL_DIR)/vectors.log)"; rm -f $@; exit 1; }

$(LIFTING_ALL_DIR)/sources.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) FORCE
	@test -n "$(RTL_FILES)" || { echo "bench-lifting-all: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	@test -n "$(BENCH_FILES)" || { echo "bench-lifting-all: no bench files in $(DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $@

bench-lifting-all: $(LIFTING_ALL_DIR)/sources.f $(LIFTING_ALL_DIR)/cases/transmits.hex
	@log=$(LIFTING_ALL_DIR)/run.log; rm -f $$log; \
	start=$$(date +%s); \
	CHECK_TOP=$(BENCH_TOP) CHECK_SOURCES=$< CHECK_DIR=$(LIFTING_ALL_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) $(LIFTING_ALL_RUN) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if test $$status -eq 0 && $(call bench_judge,$$log,BENCH PASS,BENCH FAIL); then \
	    echo "PASS  bench lifting at every lifting size ($$(tail -1 $(LIFTING_ALL_DIR)/vectors.log | cut -d, -f1-2), $$seconds s)"; \
	else \
	    echo "FAIL  bench lifting at every lifting size (exit $$status): $$(grep -m1 -E '^ERROR|%Error' $$log || tail -1 $$log)"; \
	    exit 1; \
	fi

# the same run on a segmenter whose set index of lifting size 224 is 4, not 3, which the held vectors never
# reach. the bench must see the wrong parity at the output port
LIFTING_SET_DIR = $(BENCH_DIR)/lifting_set_selftest

$(LIFTING_SET_DIR)/seg_params.sv: rtl/seg_params.sv
	@mkdir -p $(@D)
	sed -e 's/^\(    3'"'"'d4, 3'"'"'d2, 3'"'"'d5, 3'"'"'d1, 3'"'"'d6, \)3'"'"'d3\(, 3'"'"'d7, 3'"'"'d0, 3'"'"'d4, 3'"'"'d2, 3'"'"'d5,\)$$/\13'"'"'d4\2/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 || { echo "lifting-set-selftest: the set row of sizes 144 to 352 was not found"; rm -f $@; exit 1; }

$(LIFTING_SET_DIR)/sources.f: $(LIFTING_ALL_DIR)/sources.f $(LIFTING_SET_DIR)/seg_params.sv FORCE
	@sed -e 's|^rtl/seg_params\.sv$$|$(LIFTING_SET_DIR)/seg_params.sv|' $< > $@
	@grep -q -x '$(LIFTING_SET_DIR)/seg_params.sv' $@ || { echo "lifting-set-selftest: rtl/seg_params.sv is not in the file list"; rm -f $@; exit 1; }

lifting-set-selftest: $(LIFTING_SET_DIR)/sources.f $(LIFTING_ALL_DIR)/cases/transmits.hex
	@log=$(LIFTING_SET_DIR)/run.log; rm -f $$log; \
	if CHECK_TOP=$(BENCH_TOP) CHECK_SOURCES=$< CHECK_DIR=$(LIFTING_SET_DIR) \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) $(LIFTING_ALL_RUN) > $$log 2>&1 && \
	    $(call bench_judge,$$log,BENCH PASS,BENCH FAIL); then \
	    echo "lifting-set-selftest: lifting size 224 encoded with the shifts of set 4 was accepted"; exit 1; \
	else grep -m1 -E 'output data differs from the model at e_[0-9]+, transmission (244|337) ' $$log && \
	    grep -q '^BENCH FAIL' $$log && \
	    echo "lifting-set-selftest: rejected as it should be" || \
	    { echo "lifting-set-selftest: the run did not fail on the parity of lifting size 224: $$(tail -1 $$log)"; exit 1; }; fi

# every one-entry change of the set table, 357 copies, each of which the run must fail at the output port.
# it is not in CI
LIFTING_SWEEP_JOBS ?= 4

lifting-set-sweep: $(LIFTING_ALL_DIR)/sources.f $(LIFTING_ALL_DIR)/cases/transmits.hex
	@rm -rf $(BENCH_DIR)/lifting_set_sweep
	@$(PYTHON) tb/lifting_set_sweep.py --sim '$(CHECK_SIM_RTL)' --sources $< --top $(BENCH_TOP) \
	    --run '$(LIFTING_ALL_RUN)' --out $(BENCH_DIR)/lifting_set_sweep --jobs $(LIFTING_SWEEP_JOBS) --timeout $(BENCH_TIMEOUT_S)

# bus latency, with the design's RTL and the macro models
$(BENCH_DIR)/bus_latency/sources.f: $(RTL_FILES) $(BENCH_MODELS) tb/belay_harq_tb_pkg.sv tb/bus_latency_tb.sv FORCE
	@test -n "$(RTL_FILES)" || { echo "bus-latency: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(RTL_FILES) $(BENCH_MODELS) tb/belay_harq_tb_pkg.sv tb/bus_latency_tb.sv > $@

bus-latency: $(BENCH_DIR)/bus_latency/sources.f
	@log=$(BENCH_DIR)/bus_latency/run.log; \
	CHECK_TOP=bus_latency_tb CHECK_SOURCES=$< CHECK_DIR=$(BENCH_DIR)/bus_latency \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) > $$log 2>&1; \
	status=$$?; \
	grep -E '^LATENCY ' $$log | sed -e 's/^LATENCY PASS /PASS  latency /' -e 's/^LATENCY FAIL /FAIL  latency /'; \
	grep -q '^LATENCY ' $$log || echo "FAIL  latency: no measurement was printed (exit $$status): $$(tail -1 $$log)"; \
	test $$status -eq 0 && $(call bench_judge,$$log,BENCH PASS,BENCH FAIL) && ! grep -q '^LATENCY FAIL' $$log

# the bench must reject a plan that differs from what the design does
bus-latency-selftest: $(BENCH_DIR)/bus_latency/sources.f
	@log=$(BENCH_DIR)/bus_latency/selftest.log; \
	if CHECK_TOP=bus_latency_tb CHECK_SOURCES=$< CHECK_DIR=$(BENCH_DIR)/bus_latency \
	    timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) +plan_read_gather=6 > $$log 2>&1; then \
	    echo "bus-latency-selftest: a read gather planned at 6 cycles was accepted"; exit 1; \
	else grep '^LATENCY FAIL read gather: plan 6' $$log && grep -q '^BENCH FAIL' $$log && \
	    echo "bus-latency-selftest: rejected as it should be"; fi

# top-level bench, built once in Verilator as the sign-off run builds it
$(BENCH_BIN): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(DESIGN)
	@test -n "$(BENCH_TOP)" || { echo "bench: no bench in $(DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) -Mdir $(@D) -j $(BENCH_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style $(BENCH_CELLS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; rm -f $@; exit 1; }

bench-build: $(BENCH_BIN)

bench:
	@$(MAKE) -s --no-print-directory bench-build || echo "bench: the build failed, so no run can pass"; \
	failed=0; \
	runs=$$($(BENCH_READ) '"\n".join(d["bench"]["plusargs"])'); \
	test -n "$$runs" || { echo "FAIL  bench: no runs in $(DESIGN)"; exit 1; }; \
	mkdir -p $(BENCH_DIR)/top/runs; \
	printf '%s\n' "$$runs" | { \
	    while read -r args; do \
	        name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	        log=$(BENCH_DIR)/top/runs/$$(echo "$$name" | tr '/' '_').log; \
	        rm -f $$log; \
	        start=$$(date +%s); \
	        if test -x $(BENCH_BIN); then \
	            timeout $(BENCH_TIMEOUT_S) $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	        else status=127; echo "bench binary missing" > $$log; fi; \
	        seconds=$$(( $$(date +%s) - start )); \
	        if test $$status -eq 0 && $(call bench_judge,$$log,BENCH PASS,BENCH FAIL); then \
	            echo "PASS  bench $$name ($$seconds s)"; \
	        else \
	            echo "FAIL  bench $$name (exit $$status): $$(grep -m1 -E '^ERROR|%Error' $$log || tail -1 $$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	    test $$failed -eq 0; \
	}

# the same bench with the counters preset by deposit. it reaches inside dut, so it is not in the
# run list, and it runs once in Verilator and once in the simulator
BENCH_DEPOSIT_DEFINE = BELAY_TB_DEPOSIT
BENCH_DEPOSIT_RUN = +test=counters
BENCH_DEPOSIT_DIR = $(BENCH_DIR)/deposit
BENCH_DEPOSIT_BIN = $(BENCH_DEPOSIT_DIR)/verilator/V$(BENCH_TOP)
BENCH_DEPOSIT_SIMULATORS ?= verilator simulator

$(BENCH_DEPOSIT_BIN): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
	@test -n "$(BENCH_TOP)" || { echo "bench-deposit: no bench in $(DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) -Mdir $(@D) -j $(BENCH_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -D$(BENCH_DEPOSIT_DEFINE) $(BENCH_CELLS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; rm -f $@; exit 1; }

$(BENCH_DEPOSIT_DIR)/simulator/sources.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) FORCE
	@test -n "$(RTL_FILES)" || { echo "bench-deposit: no RTL files (from $(DESIGN) or RTL_FILES)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' +define+$(BENCH_DEPOSIT_DEFINE) $(addprefix +incdir+,$(RTL_INCLUDE)) $(RTL_FILES) $(BENCH_MODELS) \
	    $(BENCH_FILES) > $@

bench-deposit: $(BENCH_DEPOSIT_DIR)/simulator/sources.f
	@case " $(BENCH_DEPOSIT_SIMULATORS) " in *" verilator "*) $(MAKE) -s --no-print-directory $(BENCH_DEPOSIT_BIN) || \
	    echo "bench-deposit: the Verilator build failed, so its run cannot pass";; esac; \
	failed=0; \
	for simulator in $(BENCH_DEPOSIT_SIMULATORS); do \
	    log=$(BENCH_DEPOSIT_DIR)/$$simulator/run.log; \
	    rm -f $$log; \
	    start=$$(date +%s); \
	    if test $$simulator = simulator; then \
	        CHECK_TOP=$(BENCH_TOP) CHECK_SOURCES=$< CHECK_DIR=$(BENCH_DEPOSIT_DIR)/simulator \
	            timeout $(BENCH_TIMEOUT_S) $(CHECK_SIM_RTL) $(BENCH_DEPOSIT_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    elif test -x $(BENCH_DEPOSIT_BIN); then \
	        timeout $(BENCH_TIMEOUT_S) $(BENCH_DEPOSIT_BIN) $(BENCH_DEPOSIT_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    else status=127; echo "bench binary missing" > $$log; fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if test $$status -eq 0 && $(call bench_judge,$$log,BENCH PASS,BENCH FAIL); then \
	        echo "PASS  bench-deposit $$simulator $(BENCH_DEPOSIT_RUN) ($$seconds s)"; \
	    else \
	        echo "FAIL  bench-deposit $$simulator $(BENCH_DEPOSIT_RUN) (exit $$status): $$(grep -m1 -E '^ERROR|%Error' $$log || tail -1 $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
