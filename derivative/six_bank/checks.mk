# ----------------------------------------------------------------------------
# checks.mk  Six-bank derivative checks beyond sign-off
# ----------------------------------------------------------------------------
# Included by six_bank.mk. The released top's scripts run on the derivative
# and the released bank; every figure and log goes to D6_CHECKS.

.PHONY: six-bank-check-floorplan six-bank-check-floorplan-bad six-bank-flat-timing six-bank-flat-timing-bad \
        six-bank-flat-timing-capture six-bank-flat-timing-capture-bad six-bank-clock-table six-bank-clock-table-bad \
        six-bank-clock-table-capture six-bank-clock-table-capture-bad six-bank-check-top six-bank-check-top-bad \
        six-bank-scan-flush six-bank-scan-flush-bad six-bank-reset-xcheck six-bank-reset-xcheck-bad

D6_CHECKS       := build/six_bank_checks
D6_SIGNOFF      ?= build/signoff/$(D6)
D6_BANK_SIGNOFF ?= build/signoff/pra_bank
D6_FLAT         := $(D6_CHECKS)/flat_timing
D6_CAPTURE      := $(D6_CHECKS)/flat_timing_capture
D6_BANK_COUNT    = $(shell sed -n 's/^ *parameter *NUM_BANKS *= *\([0-9]*\).*/\1/p' $(D6_SOURCE)/rtl/$(D6).v)

# Layout runs of the checks take four threads.
six-bank-check-floorplan six-bank-check-floorplan-bad six-bank-scan-flush six-bank-scan-flush-bad: PNR_THREADS := 4

# ============================================================================
# Floorplan of the placed top
# ============================================================================
D6_FLOORPLAN_LOG := $(D6_CHECKS)/logs/check_floorplan.log
D6_FLOORPLAN_BAD := $(D6_CHECKS)/floorplan_bad

six-bank-check-floorplan: $(D6_BUILD)/5_place.odb
	@mkdir -p $(dir $(D6_FLOORPLAN_LOG))
	@$(call d6_layout_status,scripts/check_top_floorplan.tcl,$(D6_FLOORPLAN_LOG)); \
	    status=$$?; grep '^check_top_floorplan' $(D6_FLOORPLAN_LOG) || tail -n 20 $(D6_FLOORPLAN_LOG); exit $$status

# A request pin moved into the west third of the north edge and bank 1
# pushed 4 um east must fail the check, each on its own line.
six-bank-check-floorplan-bad: $(D6_BUILD)/5_place.odb
	@rm -rf $(D6_FLOORPLAN_BAD) && mkdir -p $(D6_FLOORPLAN_BAD)
	@BAD_DB=$(D6_FLOORPLAN_BAD)/5_place.odb \
	    $(call d6_layout,tests/cases/bad_top_floorplan.tcl,$(D6_FLOORPLAN_BAD)/bad_floorplan.log)
	@if CHECK_DB=$(D6_FLOORPLAN_BAD)/5_place.odb \
	    $(call d6_layout_status,scripts/check_top_floorplan.tcl,$(D6_FLOORPLAN_BAD)/check_floorplan.log); \
	then echo "check_top_floorplan passed a bad floorplan"; exit 1; \
	elif ! grep -q 'FAIL pin_sides .*req0_valid outside the middle third' $(D6_FLOORPLAN_BAD)/check_floorplan.log \
	    || ! grep -q 'FAIL channels .* 14.0[0-9]* ' $(D6_FLOORPLAN_BAD)/check_floorplan.log; \
	then echo "check_top_floorplan failed on the bad floorplan for another reason:"; \
	     grep '^check_top_floorplan' $(D6_FLOORPLAN_BAD)/check_floorplan.log || tail -n 5 $(D6_FLOORPLAN_BAD)/check_floorplan.log; exit 1; \
	else grep '^check_top_floorplan: FAIL' $(D6_FLOORPLAN_BAD)/check_floorplan.log; \
	     echo "check_top_floorplan failed on the bad floorplan, as it must"; fi

# ============================================================================
# Flat timing across both levels
# ============================================================================
# The derivative's sign-off netlist and parasitics with six copies of the
# released bank's, timed by top.mk's flat_timing. The design name and the
# bank count come from the derivative's DEF.
# $(call d6_verdict,FOLDER): fails on a negative setup or hold figure in
# any summary file of the folder
d6_verdict = awk '$$3 ~ /_(setup|hold)_ps$$/ && $$4 != "none" && $$4 < 0 \
	{ print "flat timing: FAIL " $$1 " " $$2 " " $$3 " " $$4 " ps"; failed = 1 } \
	END { if (NR == 0) { print "flat timing: FAIL, no summary"; exit 1 } \
	      if (!failed) print "flat timing: PASS, no negative slack"; exit failed }' $(1)/summary.*.txt

six-bank-flat-timing:
	@$(call flat_timing,$(D6_SIGNOFF),$(D6_BANK_SIGNOFF),$(D6_FLAT))
	@cat $(D6_FLAT)/summary.*.txt
	@$(call d6_verdict,$(D6_FLAT))

# Each must fail: the flat run with a bank folder without parasitics, the
# flat run held to eight banks, and the verdict on a summary with a
# negative hold.
D6_WRONG_BANKS := 8

six-bank-flat-timing-bad: FLAT_SCENES := func:fast
six-bank-flat-timing-bad:
	@mkdir -p $(D6_FLAT)/bad/no_parasitics $(D6_FLAT)/bad/bank_count
	@status=0; \
	if ( $(call flat_timing,$(D6_SIGNOFF),tests/cases/flat_timing/bank_without_parasitics,$(D6_FLAT)/bad/no_parasitics) ) \
	    > /dev/null; \
	then echo "flat_timing passed a bank without parasitics"; status=1; \
	elif ! grep -q 'flat_timing: no bank_spef' $(D6_FLAT)/bad/no_parasitics/func_fast.log; \
	then echo "flat_timing failed on the bank without parasitics for another reason:"; \
	     tail -n 3 $(D6_FLAT)/bad/no_parasitics/func_fast.log; status=1; \
	else echo "flat_timing failed on the bank without parasitics, as it must"; fi; \
	if ( export BANKS=$(D6_WRONG_BANKS); $(call flat_timing,$(D6_SIGNOFF),$(D6_BANK_SIGNOFF),$(D6_FLAT)/bad/bank_count) ) \
	    > /dev/null; \
	then echo "flat_timing passed a run held to $(D6_WRONG_BANKS) banks"; status=1; \
	elif ! grep -q 'flat_timing: [0-9]* pra_bank instances, not $(D6_WRONG_BANKS)' $(D6_FLAT)/bad/bank_count/func_fast.log; \
	then echo "flat_timing failed on the bank count for another reason:"; tail -n 3 $(D6_FLAT)/bad/bank_count/func_fast.log; status=1; \
	else grep -h -o 'flat_timing: [0-9]* pra_bank instances, not $(D6_WRONG_BANKS)' $(D6_FLAT)/bad/bank_count/func_fast.log; \
	     echo "flat_timing failed on the run held to $(D6_WRONG_BANKS) banks, as it must"; fi; \
	if $(call d6_verdict,tests/cases/flat_timing/capture_hold_miss) > $(D6_FLAT)/bad/verdict.log; \
	then echo "the flat timing verdict passed a negative hold"; status=1; \
	elif ! grep -q 'flat timing: FAIL capture fast core_ring_hold_ps -6.2' $(D6_FLAT)/bad/verdict.log; \
	then echo "the flat timing verdict failed for another reason:"; cat $(D6_FLAT)/bad/verdict.log; status=1; \
	else echo "the flat timing verdict failed on the negative hold, as it must"; fi; \
	exit $$status

# ---- scan capture ------------------------------------------------------------------------
six-bank-flat-timing-capture: FLAT_SCENES := capture:slow capture:fast
six-bank-flat-timing-capture:
	@rm -f $(D6_CAPTURE)/crossings.*.tsv $(D6_CAPTURE)/domains.*.tsv
	@$(call flat_timing,$(D6_SIGNOFF),$(D6_BANK_SIGNOFF),$(D6_CAPTURE))
	@cat $(D6_CAPTURE)/summary.*.txt
	@$(call capture_verdict,$(D6_CAPTURE),)

# A capture SDC that leaves scan_clk off the ring mux must stop the run.
six-bank-flat-timing-capture-bad: FLAT_SCENES := capture:fast
six-bank-flat-timing-capture-bad: export CAPTURE_SDC := $(CAPTURE_CASES)/capture_ring_off.sdc
six-bank-flat-timing-capture-bad:
	@mkdir -p $(D6_CAPTURE)/bad
	@if ( $(call flat_timing,$(D6_SIGNOFF),$(D6_BANK_SIGNOFF),$(D6_CAPTURE)/bad) ) > /dev/null; \
	then echo "flat_timing passed a capture SDC without scan_clk on the ring mux"; exit 1; \
	elif ! grep -q 'flat_timing: scan_clk reaches [0-9]* registers, not [0-9]* more' $(D6_CAPTURE)/bad/capture_fast.log; \
	then echo "flat_timing failed on the ring mux case for another reason:"; tail -n 3 $(D6_CAPTURE)/bad/capture_fast.log; exit 1; \
	else grep -h -o 'flat_timing: scan_clk reaches [0-9]* registers, not [0-9]* more' $(D6_CAPTURE)/bad/capture_fast.log; \
	     echo "flat_timing failed on the capture SDC without scan_clk on the ring mux, as it must"; fi

# ============================================================================
# Clock table
# ============================================================================
six-bank-clock-table:
	@python3 scripts/clock_table.py $(D6_FLAT) --def $(D6_SIGNOFF)/layout/final.def --lef $(BANK_LEF) \
	    --out $(D6_FLAT)/clock_table.txt

six-bank-clock-table-capture:
	@python3 scripts/clock_table.py $(D6_FLAT) --capture $(D6_CAPTURE) --def $(D6_SIGNOFF)/layout/final.def \
	    --lef $(BANK_LEF) --out $(D6_CAPTURE)/clock_table.txt

# $(call d6_clock_case,NAME,PATTERN,ARGUMENTS): one case of clock_table.py
# that must fail with PATTERN; sets status to 1 where it does not
d6_clock_case = log=$(D6_FLAT)/bad/clock_table.$(1).log; \
	if python3 scripts/clock_table.py $(3) --out $(D6_FLAT)/bad/clock_table.$(1).txt > $$log 2>&1; \
	then echo "clock_table passed the case $(1)"; status=1; \
	elif ! grep -q "clock_table: FAIL $(2)" $$log; \
	then echo "clock_table failed on the case $(1) for another reason:"; tail -n 2 $$log; status=1; \
	else echo "clock_table failed on the case $(1), as it must: $$(grep -m 1 'clock_table: FAIL' $$log)"; fi

# $(call d6_tables,FROM,TO): a copy of the tables of a flat timing folder
d6_tables = rm -rf $(2) && mkdir -p $(2) && cp $(1)/*.tsv $(1)/summary.*.txt $(2)/

# Each case must fail: the derivative's table on the eight-bank strip, the
# released eight-bank case on the derivative's placement, and copies of the
# derivative's tables with a bank's control hold at -6.3 ps at FF and with
# a bank's row gone from one scene.
D6_HOLD_BANK := bank[4].u_bank
D6_HOLD_TEXT := $(subst [,.,$(subst ],.,$(D6_HOLD_BANK)))
D6_ROW_BANK  := bank[5].u_bank

six-bank-clock-table-bad:
	@mkdir -p $(D6_FLAT)/bad
	@$(call d6_tables,$(D6_FLAT),$(D6_FLAT)/bad/hold_negative)
	@awk -F '\t' -v OFS='\t' '$$1 == "$(D6_HOLD_BANK)" && $$2 == "control" && $$3 == "hold" { $$4 = "-6.3" } 1' \
	    $(D6_FLAT)/boundary.func_fast.tsv > $(D6_FLAT)/bad/hold_negative/boundary.func_fast.tsv
	@$(call d6_tables,$(D6_FLAT),$(D6_FLAT)/bad/row_missing)
	@grep -v -F '$(D6_ROW_BANK)' $(D6_FLAT)/clocks.shift_slow.tsv > $(D6_FLAT)/bad/row_missing/clocks.shift_slow.tsv
	@status=0; \
	$(call d6_clock_case,eight_bank_strip,the table holds [0-9]* banks and .*strip.def 8. not 8,\
	    $(D6_FLAT) --def $(CLOCK_CASES)/strip.def --lef $(BANK_LEF)); \
	$(call d6_clock_case,eight_bank_table,.*places no bank.6..u_bank. bank.7..u_bank,\
	    $(CLOCK_CASES)/complete --def $(D6_SIGNOFF)/layout/final.def --lef $(BANK_LEF)); \
	$(call d6_clock_case,hold_negative,spine to bank hold at func_fast worst -6.3 ps at $(D6_HOLD_TEXT) (control),\
	    $(D6_FLAT)/bad/hold_negative --def $(D6_SIGNOFF)/layout/final.def --lef $(BANK_LEF)); \
	$(call d6_clock_case,row_missing,shift_slow names other instances than func_slow,\
	    $(D6_FLAT)/bad/row_missing --def $(D6_SIGNOFF)/layout/final.def --lef $(BANK_LEF)); \
	exit $$status

# With capture: the capture folder without one scene's arrivals, and with
# a bank's control hold at -6.3 ps at FF.
six-bank-clock-table-capture-bad:
	@mkdir -p $(D6_CAPTURE)/bad
	@$(call d6_tables,$(D6_CAPTURE),$(D6_CAPTURE)/bad/scene_missing)
	@rm $(D6_CAPTURE)/bad/scene_missing/clocks.capture_fast.tsv
	@$(call d6_tables,$(D6_CAPTURE),$(D6_CAPTURE)/bad/hold_negative)
	@awk -F '\t' -v OFS='\t' '$$1 == "$(D6_HOLD_BANK)" && $$2 == "control" && $$3 == "hold" { $$4 = "-6.3" } 1' \
	    $(D6_CAPTURE)/boundary.capture_fast.tsv > $(D6_CAPTURE)/bad/hold_negative/boundary.capture_fast.tsv
	@status=0; \
	$(call d6_clock_case,capture_scene_missing,no .*clocks.capture_fast.tsv,\
	    $(D6_FLAT) --capture $(D6_CAPTURE)/bad/scene_missing --def $(D6_SIGNOFF)/layout/final.def --lef $(BANK_LEF)); \
	$(call d6_clock_case,capture_hold_negative,spine to bank hold at capture_fast worst -6.3 ps at $(D6_HOLD_TEXT) (control),\
	    $(D6_FLAT) --capture $(D6_CAPTURE)/bad/hold_negative --def $(D6_SIGNOFF)/layout/final.def --lef $(BANK_LEF)); \
	exit $$status

# ============================================================================
# SLVT share and hold buffers
# ============================================================================
# The Makefile's check_top on the derivative's final layout, with its
# figures kept in runs/checks.tsv beside the released levels'.
D6_CHECK_STAGE ?= $(D6_FINAL)

six-bank-check-top: $(D6_BUILD)/$(D6_CHECK_STAGE).def
	@mkdir -p $(D6_CHECKS)
	@$(call check_top,$(D6),$<)

six-bank-check-top-bad: BANK_CHECKS := $(D6_CHECKS)/bad/checks.tsv
six-bank-check-top-bad:
	@mkdir -p $(D6_CHECKS)/bad
	@status=0; for layout in tests/cases/vt_mix/slvt_heavy.def tests/cases/hold_buffers/hold_heavy.def; do \
	    if ( $(call check_top,$(D6),$$layout) ) > $(D6_CHECKS)/bad/check_top.log 2>&1; \
	    then echo "check_top passed $$layout"; status=1; \
	    else grep -h 'FAIL' $(D6_CHECKS)/bad/check_top.log; echo "check_top failed on $$layout, as it must"; fi; \
	done; exit $$status

# ============================================================================
# Scan shift through every chain
# ============================================================================
# The derivative's netlist of D6_SCAN_STAGE and the routed bank's sign-off
# netlist for each of its copies. Chains 0 to 3 run through every bank.
D6_SCAN_STAGE   ?= $(D6_FINAL)
D6_SCAN         := $(D6_CHECKS)/scanflush
D6_SCAN_NETLIST := $(D6_SCAN)/$(D6)/$(D6_SCAN_STAGE).v
D6_SCAN_BANK    := $(D6_BANK_SIGNOFF)/layout/final.v

$(D6_SCAN_NETLIST): $(D6_BUILD)/$(D6_SCAN_STAGE).odb
	@mkdir -p $(dir $@)
	@STAGE=$(D6_SCAN_STAGE) NETLIST_OUT=$@ \
	    $(call d6_layout,scripts/write_netlist.tcl,$(dir $@)write_netlist.log)

# $(call d6_scan_flush,TOP_NETLIST,FOLDER)
d6_scan_flush = mkdir -p $(2) && rm -f $(2)/scan_flush.log && python3 scripts/scan_chains.py --netlist $(1) \
	--report $(D6_BUILD)/logs/4_global_place.log --chains 6 \
	--block $(D6_SCAN_BANK) $(SCAN_BANK_CHAINS) 4 $(D6_BANK_COUNT) \
	--netlist-out $(2)/netlist.v --args-out $(2)/chains.args \
	&& $(call simulate_netlist,$(SCAN_CELL_MODELS) $(SCAN_BENCH) +define+SLICE_TOP=$(D6) $(2)/netlist.v,scan_flush_tb,$(2)/scan_flush.log,$(2)/chains.args,DESIGN=\"$(D6)\")

six-bank-scan-flush: $(D6_SCAN_NETLIST) $(D6_SOURCE)/rtl/$(D6).v
	@$(call d6_scan_flush,$(D6_SCAN_NETLIST),$(D6_SCAN)/$(D6_SCAN_STAGE)); \
	    status=$$?; grep 'scan_flush:' $(D6_SCAN)/$(D6_SCAN_STAGE)/scan_flush.log || tail -n 20 $(D6_SCAN)/$(D6_SCAN_STAGE)/scan_flush.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_flush: PASS' $(D6_SCAN)/$(D6_SCAN_STAGE)/scan_flush.log; \
	    then echo "scan flush of $(D6) failed, see $(D6_SCAN)/$(D6_SCAN_STAGE)/scan_flush.log"; exit 1; fi

# The spine's chains 4 and 5 crossed halfway must fail the flush.
six-bank-scan-flush-bad: $(D6_SCAN_NETLIST) $(D6_SOURCE)/rtl/$(D6).v
	@mkdir -p $(D6_SCAN)/bad
	@python3 tests/cases/scan_flush/cross_chains.py $(D6_SCAN_NETLIST) $(D6_SCAN)/bad/crossed.v 4 5
	@$(call d6_scan_flush,$(D6_SCAN)/bad/crossed.v,$(D6_SCAN)/bad); \
	    status=$$?; grep 'scan_flush:' $(D6_SCAN)/bad/scan_flush.log || tail -n 20 $(D6_SCAN)/bad/scan_flush.log; \
	    if [ $$status -ne 0 ] && grep -q 'scan_flush: FAIL' $(D6_SCAN)/bad/scan_flush.log; \
	    then echo "scan flush of $(D6) failed on the crossed chains, as it must"; \
	    else echo "scan flush of $(D6) passed crossed chains"; exit 1; fi

# ============================================================================
# Unknown control outputs after reset
# ============================================================================
# The derivative's patched RTL with the released testbench and cell models.
D6_XCHECK := $(D6_CHECKS)/xcheck

six-bank-reset-xcheck: $(D6_SOURCE)/rtl/$(D6).v
	@mkdir -p $(D6_XCHECK)
	@$(call simulate,$(D6_RTL) +define+SLICE_TOP=$(D6) $(XCHECK_BENCH),reset_xcheck_tb,$(D6_XCHECK)/reset_xcheck.log); \
	    status=$$?; grep 'reset_xcheck:' $(D6_XCHECK)/reset_xcheck.log || tail -n 20 $(D6_XCHECK)/reset_xcheck.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^reset_xcheck: PASS' $(D6_XCHECK)/reset_xcheck.log; \
	    then echo "reset check of $(D6) failed, see $(D6_XCHECK)/reset_xcheck.log"; exit 1; fi

# The bank's clear sequencer with its reset removed must fail the check.
six-bank-reset-xcheck-bad: $(D6_SOURCE)/rtl/$(D6).v
	@mkdir -p $(D6_XCHECK)
	@$(call simulate,$(filter-out %/$(notdir $(XCHECK_FAULT)),$(D6_RTL)) $(XCHECK_FAULT) +define+SLICE_TOP=$(D6) \
	    $(XCHECK_BENCH),reset_xcheck_tb,$(D6_XCHECK)/reset_xcheck_bad.log); \
	    status=$$?; grep 'reset_xcheck:' $(D6_XCHECK)/reset_xcheck_bad.log || tail -n 20 $(D6_XCHECK)/reset_xcheck_bad.log; \
	    if [ $$status -ne 0 ] && grep -q 'reset_xcheck: FAIL' $(D6_XCHECK)/reset_xcheck_bad.log; \
	    then echo "reset check of $(D6) failed on the planted fault, as it must"; \
	    else echo "reset check of $(D6) passed a planted fault"; exit 1; fi
