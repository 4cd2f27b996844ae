# ----------------------------------------------------------------------------
# bench.mk  Six-bank testbench runs, bank monitor and planted faults
# ----------------------------------------------------------------------------
# Included at the end of six_bank.mk. Every target reads the patched copies
# in build/six_bank/source and writes to build/six_bank_tb.

.PHONY: six-bank-bench six-bank-bank-monitor six-bank-faults

D6_TB_OUT      := build/six_bank_tb
D6_TB_DESIGN   := designs/$(D6).json
D6_TB_PERIOD    = $(shell python3 -c "import json; print(json.load(open('$(D6_TB_DESIGN)'))['clocks'][0]['period_ns'])")
D6_TB_RUNS      = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(D6_TB_DESIGN)'))['bench']['plusargs']))")
D6_TB_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
D6_TB_MODELS   := $(D6_TB_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v $(D6_TB_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v
D6_TB_SOURCES   = $(D6_SOURCE)/model/pra_ref_pkg.sv $(D6_SOURCE)/tb/pra_top_tb.sv

# The design file holds twelve runs at most, so the release-heavy run is
# run here only
D6_TB_OWN_RUNS := +test=release_heavy

# $(call d6_tb_verdict,LOG): pass on exit 0, held in the shell variable
# status, with BENCH PASS and no BENCH FAIL
d6_tb_verdict = if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); \
	then verdict=pass; else verdict=FAIL; fi

# ============================================================================
# Bench runs
# ============================================================================
# Built and run as the sign-off command's bench runs them, each run of the
# design file and the release-heavy run at the design file's clk period.
D6_TB_BENCH   := $(D6_TB_OUT)/bench

six-bank-bench: six-bank-source
	@test -n "$(D6_TB_RUNS)" || { echo "six-bank bench: no runs read from $(D6_TB_DESIGN)"; exit 1; }
	@rm -rf $(D6_TB_BENCH) && mkdir -p $(D6_TB_BENCH)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(D6_TB_BENCH)/obj --top-module pra_top_tb -o bench $(D6_TB_MODELS) $(D6_RTL) $(D6_TB_SOURCES) \
	    > $(D6_TB_BENCH)/build.log 2>&1 || { tail -n 20 $(D6_TB_BENCH)/build.log; exit 1; }
	@for run in $(D6_TB_RUNS) $(D6_TB_OWN_RUNS); do \
	    plusargs="$$(echo "$$run" | tr ',' ' ') +period_ns=$(D6_TB_PERIOD)"; \
	    name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); log=$(D6_TB_BENCH)/$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout 600 $(D6_TB_BENCH)/obj/bench +verilator+seed+1 $$plusargs > $$log 2>&1; status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    $(call d6_tb_verdict,$$log); \
	    printf '%-9s %-64s %6.1f s\n' $$verdict "$$plusargs" $$seconds | tee -a $(D6_TB_BENCH)/summary.txt; \
	    grep -h -m 1 'BENCH FAIL' $$log || true; \
	done
	@grep -h '^FIGURE \(allocs_per_cycle\|intake_stop_cycles\|release_heavy\)' $(D6_TB_BENCH)/*.log | sed 's/^/  /' || true
	@if grep -q '^FAIL' $(D6_TB_BENCH)/summary.txt; then echo "six-bank bench: a run failed, see $(D6_TB_BENCH)"; exit 1; fi
	@echo "six-bank bench: $$(wc -l < $(D6_TB_BENCH)/summary.txt) runs passed"

# ============================================================================
# Bank port monitor
# ============================================================================
# The Makefile's monitor runs with the patched RTL, bench and model, then
# bank mutant 104 (the write buffer's idle flag blind to staged records)
# planted in a copy of the patched RTL, which must fail. The copy's files
# are named by a shell pattern, because the recipe is expanded before the
# copy exists.
D6_TB_MONITOR := $(D6_TB_OUT)/bank_monitor

six-bank-bank-monitor: MONITOR_BENCH := $(D6_TB_MODELS) $(D6_TB_SOURCES) tests/bank_port_monitor.sv
six-bank-bank-monitor: six-bank-source
	@test -n "$(D6_TB_RUNS)" || { echo "six-bank bank monitor: no runs read from $(D6_TB_DESIGN)"; exit 1; }
	@rm -rf $(D6_TB_MONITOR)
	@$(call monitor_runs,$(D6_RTL),$(D6_TB_MONITOR),$(D6_TB_RUNS) $(D6_TB_OWN_RUNS))
	@mkdir -p $(D6_TB_MONITOR)/bad && cp -r $(D6_SOURCE)/rtl $(D6_TB_MONITOR)/bad/
	@patch -s -p1 -F 0 -d $(D6_TB_MONITOR)/bad < $(MONITOR_FAULT)
	@if ( $(call monitor_runs,$(D6_TB_MONITOR)/bad/rtl/*.v,$(D6_TB_MONITOR)/bad,+test=directed) ); \
	then echo "six-bank bank monitor passed bank mutant 104"; exit 1; \
	elif ! grep -h -m 1 'BENCH FAIL.*: idle is ' $(D6_TB_MONITOR)/bad/*.log; \
	then echo "six-bank bank monitor failed on bank mutant 104, but not on the idle flag"; exit 1; \
	else echo "six-bank bank monitor failed on bank mutant 104, as it must"; fi

# ============================================================================
# Planted faults
# ============================================================================
# Each fault of tests/faults/six_bank, with the run that must fail on it.
# A fault is planted in a copy of the patched RTL and run in the simulator.
D6_TB_FAULT_DIR := tests/faults/six_bank
D6_TB_FAULT_OUT := $(D6_TB_OUT)/faults
D6_TB_FAULTS    := block_cut_12_bits:+test=port_range release_bank_mod_8:+test=directed \
                   grant_block_16:+test=directed bank_count_8:+test=ring

six-bank-faults: six-bank-source
	@rm -rf $(D6_TB_FAULT_OUT) && mkdir -p $(D6_TB_FAULT_OUT)
	@status=0; \
	for patch in $(wildcard $(D6_TB_FAULT_DIR)/*.patch); do \
	    name=$$(basename $$patch .patch); \
	    if ! echo " $(D6_TB_FAULTS) " | grep -q " $$name:"; then echo "$$name: no run named for the fault"; status=1; fi; \
	done; \
	for entry in $(D6_TB_FAULTS); do \
	    name=$${entry%%:*}; run=$$(echo "$${entry#*:}" | tr ',' ' '); folder=$(D6_TB_FAULT_OUT)/$$name; \
	    mkdir -p $$folder && cp -r $(D6_SOURCE)/rtl $$folder/; \
	    if ! patch -s -p1 -F 0 -d $$folder < $(D6_TB_FAULT_DIR)/$$name.patch; then \
	        echo "$$name: the patch does not apply"; status=1; continue; \
	    fi; \
	    $(call simulate,$(D6_TB_MODELS) $$folder/rtl/*.v $(D6_TB_SOURCES) $$run +period_ns=$(D6_TB_PERIOD),pra_top_tb,$$folder/run.log); \
	    if [ $$? -ne 0 ] && grep -q 'BENCH FAIL' $$folder/run.log; then \
	        echo "$$name: $$run fails, as it must"; grep -h -m 1 'BENCH FAIL' $$folder/run.log | sed 's/^/  /'; \
	    else \
	        echo "$$name: $$run did not fail on the planted fault"; status=1; \
	    fi; \
	done; \
	exit $$status

# ============================================================================
# Random run sweep
# ============================================================================
# make bench-sweep sweeps the six-bank copy's random run over SWEEP_SEEDS
# at the design file's clk period, beside the released configurations;
# SWEEP_SIX_BANK= leaves it out.
SWEEP_SIX_BANK ?= 1

ifneq ($(SWEEP_SIX_BANK),)
bench-sweep: six-bank-source
bench-sweep: export SWEEP_SIX_BANK_SOURCE = $(D6_SOURCE)
bench-sweep: export SWEEP_SIX_BANK_PERIOD = $(D6_TB_PERIOD)
endif
