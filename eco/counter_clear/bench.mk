# ----------------------------------------------------------------------------
# bench.mk  Testbench runs of the counter clear on patched copies
# ----------------------------------------------------------------------------
# make -f Makefile -f eco/counter_clear/bench.mk cc-bench [CC_RTL=folder]

CC_PATCHES  := eco/counter_clear
CC_BUILD    := build/cc
CC_BENCH    := $(CC_BUILD)/bench
CC_RTL      ?= $(CC_BUILD)/patched/rtl
CC_LABEL    ?= patched
CC_OUT       = $(CC_BUILD)/runs/$(CC_LABEL)
CC_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CC_MODELS   := $(CC_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v $(CC_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v
CC_SOURCES   = $(CC_MODELS) $(sort $(wildcard $(CC_RTL)/*.v)) $(CC_BENCH)/model/pra_ref_pkg.sv $(CC_BENCH)/tb/pra_top_tb.sv
# The clear steps run at the end of the ring run
CC_CLEAR_RUNS := +test=ring
CC_PERIOD   := $(shell python3 -c "import json; print(json.load(open('designs/pra_top.json'))['clocks'][0]['period_ns'])")
CC_OLD_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/pra_top.json'))['bench']['plusargs']))")

.PHONY: cc-bench-copy cc-rtl cc-bench cc-bench-release

# ---- patched copies ---------------------------------------------------------------------------
cc-bench-copy:
	@rm -rf $(CC_BENCH) && mkdir -p $(CC_BENCH)
	@cp -r tb model $(CC_BENCH)/
	@patch -s -p1 -d $(CC_BENCH) < $(CC_PATCHES)/tb.patch
	@if [ -f $(CC_PATCHES)/model.patch ]; then patch -s -p1 -d $(CC_BENCH) < $(CC_PATCHES)/model.patch; fi

cc-rtl:
	@rm -rf $(CC_BUILD)/patched && mkdir -p $(CC_BUILD)/patched
	@cp -r rtl $(CC_BUILD)/patched/
	@patch -s -p1 -d $(CC_BUILD)/patched < $(CC_PATCHES)/rtl.patch

# ---- runs -------------------------------------------------------------------------------------
# Each run is given once to Verilator, as the sign-off bench runs it, and
# once to the four-state simulator. A run passes on BENCH PASS with exit 0.
# $(call cc_runs,RUNS)
cc_runs = mkdir -p $(CC_OUT) && rm -f $(CC_OUT)/*.log $(CC_OUT)/summary.txt \
	&& verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	   -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	   --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	   --Mdir $(CC_OUT)/obj --top-module pra_top_tb -o bench $(CC_SOURCES) > $(CC_OUT)/build.log 2>&1 \
	   || { tail -n 20 $(CC_OUT)/build.log; exit 1; }; \
	for run in $(1); do \
	    plusargs="$${run//,/ } +period_ns=$(CC_PERIOD)"; \
	    name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); \
	    start=$$(date +%s.%N); \
	    $(CC_OUT)/obj/bench +verilator+seed+1 $$plusargs > $(CC_OUT)/verilator_$$name.log 2>&1; status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CC_OUT)/verilator_$$name.log \
	       && ! grep -q 'BENCH FAIL' $(CC_OUT)/verilator_$$name.log; then verdict=pass; else verdict=FAIL; fi; \
	    printf '%-10s %-9s %-58s %6.1f s\n' verilator $$verdict "$$plusargs" $$seconds | tee -a $(CC_OUT)/summary.txt; \
	    start=$$(date +%s.%N); \
	    $(call simulate,$(CC_SOURCES) $$plusargs,pra_top_tb,$(CC_OUT)/four_state_$$name.log); status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CC_OUT)/four_state_$$name.log \
	       && ! grep -q 'BENCH FAIL' $(CC_OUT)/four_state_$$name.log; then verdict=pass; else verdict=FAIL; fi; \
	    printf '%-10s %-9s %-58s %6.1f s\n' four-state $$verdict "$$plusargs" $$seconds | tee -a $(CC_OUT)/summary.txt; \
	done

# Every run of the bench on the patched RTL
cc-bench: cc-bench-copy $(if $(filter $(CC_BUILD)/patched/rtl,$(CC_RTL)),cc-rtl)
	@$(call cc_runs,$(CC_OLD_RUNS))
	@if grep -q FAIL $(CC_OUT)/summary.txt; then echo "counter clear bench: a run failed, see $(CC_OUT)"; exit 1; fi

# The clear steps on release 1.0's RTL must fail
cc-bench-release: CC_RTL := rtl
cc-bench-release: CC_LABEL := release
cc-bench-release: cc-bench-copy
	@$(call cc_runs,$(CC_CLEAR_RUNS))
	@if grep -q ' pass ' $(CC_OUT)/summary.txt; then echo "counter clear bench passed on release 1.0's RTL"; exit 1; fi
	@grep -h 'BENCH FAIL' $(CC_OUT)/*.log | sort -u
	@echo "counter clear bench failed on release 1.0's RTL, as it must"
