# ----------------------------------------------------------------------------
# capture.mk  Scan capture timing, flat and bank alone
# ----------------------------------------------------------------------------
# Included by the Makefile after top.mk, whose flat timing it reuses. The
# capture constraints live in constraints/test, out of the layout's inputs.

.PHONY: flat-timing-capture flat-timing-capture-bad bank-timing-capture clock-table-capture \
        clock-table-capture-bad

CAPTURE_BUILD := build/flat_timing_capture$(GRADE_SUFFIX)
CAPTURE_CASES := tests/cases/flat_timing

# $(call capture_verdict,FOLDER,PREFIX): fails on a negative setup or hold
# figure in any summary file of the folder
capture_verdict = awk '$$3 ~ /_(setup|hold)_ps$$/ && $$4 != "none" && $$4 < 0 \
	{ print "capture timing: FAIL " $$1 " " $$2 " " $$3 " " $$4 " ps"; failed = 1 } \
	END { if (!failed) print "capture timing: PASS, no negative slack"; exit failed }' $(1)/$(2)summary.*.txt

# ============================================================================
# Flat timing in capture
# ============================================================================
# The flat timing macro of top.mk reads the scene list when it runs, so this
# target's own list takes the place of the four sign-off scenes.
flat-timing-capture: FLAT_SCENES := capture:slow capture:fast
flat-timing-capture:
	@rm -f $(CAPTURE_BUILD)/crossings.*.tsv $(CAPTURE_BUILD)/domains.*.tsv
	@$(call flat_timing,$(TOP_SIGNOFF),$(BANK_SIGNOFF),$(CAPTURE_BUILD))
	@cat $(CAPTURE_BUILD)/summary.*.txt
	@$(call capture_verdict,$(CAPTURE_BUILD),)

# Each capture check must fail on its bad input: a capture SDC that leaves
# scan_clk off the ring mux stops the flat run, one whose clock gates pass no
# edge stops the bank run, and a crossing's negative hold fails the verdict.
flat-timing-capture-bad: FLAT_SCENES := capture:fast
flat-timing-capture-bad: export CAPTURE_SDC := $(CAPTURE_CASES)/capture_ring_off.sdc
flat-timing-capture-bad:
	@mkdir -p $(CAPTURE_BUILD)/bad
	@status=0; \
	if ( $(call flat_timing,$(TOP_SIGNOFF),$(BANK_SIGNOFF),$(CAPTURE_BUILD)/bad) ) > /dev/null; \
	then echo "flat_timing passed a capture SDC without scan_clk on the ring mux"; status=1; \
	elif ! grep -q 'flat_timing: scan_clk reaches .* registers, not 112 more' $(CAPTURE_BUILD)/bad/capture_fast.log; \
	then echo "flat_timing failed on the ring mux case for another reason:"; tail -n 3 $(CAPTURE_BUILD)/bad/capture_fast.log; status=1; \
	else echo "flat_timing failed on the capture SDC without scan_clk on the ring mux, as it must"; fi; \
	if CAPTURE_SDC=$(CAPTURE_CASES)/bank_capture_gates_shut.sdc CORNER=fast BANK_OUT=$(BANK_SIGNOFF) OUT=$(CAPTURE_BUILD)/bad \
	    taskset -c 11-14 sta -no_init -no_splash -exit scripts/bank_capture_timing.tcl > $(CAPTURE_BUILD)/bad/bank_capture_fast.log 2>&1; \
	then echo "bank_capture_timing passed clock gates that pass no edge"; status=1; \
	elif ! grep -q 'bank_capture_timing: scan_clk reaches [0-9]* of 1813 registers' $(CAPTURE_BUILD)/bad/bank_capture_fast.log; \
	then echo "bank_capture_timing failed on the shut gates for another reason:"; tail -n 3 $(CAPTURE_BUILD)/bad/bank_capture_fast.log; status=1; \
	else echo "bank_capture_timing failed on the shut clock gates, as it must"; fi; \
	if $(call capture_verdict,$(CAPTURE_CASES)/capture_hold_miss,) > $(CAPTURE_BUILD)/bad/verdict.log; \
	then echo "the capture verdict passed a negative crossing hold"; status=1; \
	elif ! grep -q 'FAIL capture fast core_ring_hold_ps -6.2' $(CAPTURE_BUILD)/bad/verdict.log; \
	then echo "the capture verdict failed for another reason:"; cat $(CAPTURE_BUILD)/bad/verdict.log; status=1; \
	else echo "the capture verdict failed on the negative crossing hold, as it must"; fi; \
	exit $$status

# ============================================================================
# The bank alone in capture
# ============================================================================
# The bank's routed netlist and parasitics with its capture SDC, SS and FF
# side by side.
bank-timing-capture:
	@mkdir -p $(CAPTURE_BUILD) && rm -f $(CAPTURE_BUILD)/bank_*
	@status=0; for corner in slow fast; do \
	    ( CORNER=$$corner BANK_OUT=$(BANK_SIGNOFF) OUT=$(CAPTURE_BUILD) \
	      taskset -c 11-14 sta -no_init -no_splash -exit scripts/bank_capture_timing.tcl \
	      > $(CAPTURE_BUILD)/bank_capture_$$corner.log 2>&1 || touch $(CAPTURE_BUILD)/bank_capture_$$corner.failed ) & \
	done; wait; \
	for corner in slow fast; do \
	    if [ -e $(CAPTURE_BUILD)/bank_capture_$$corner.failed ]; then \
	        grep -h 'Error' $(CAPTURE_BUILD)/bank_capture_$$corner.log | tail -n 2; status=1; fi; \
	done; exit $$status
	@cat $(CAPTURE_BUILD)/bank_summary.*.txt
	@$(call capture_verdict,$(CAPTURE_BUILD),bank_)

# ============================================================================
# Clock table with capture
# ============================================================================
# The func and shift scenes come from the sign-off flat run and the capture
# scenes from their own folder; the table goes apart from both.
CAPTURE_TABLE := $(CAPTURE_BUILD)/clock_table.txt

clock-table-capture:
	@python3 scripts/clock_table.py $(FLAT_BUILD) --capture $(CAPTURE_BUILD) --def $(TOP_SIGNOFF)/layout/final.def \
	    --lef $(BANK_LEF) --out $(CAPTURE_TABLE)

# Each case pairs the complete func and shift scenes with a bad capture
# folder: a scene's arrivals gone, and a bank's control hold below zero.
CLOCK_CAPTURE_BAD := capture_scene_missing:'no .*clocks.capture_fast.tsv' \
                     capture_hold_negative:'spine to bank hold at capture_fast worst -6.3 ps at bank.1..u_bank (control)'

clock-table-capture-bad:
	@mkdir -p $(CAPTURE_BUILD)/bad
	@status=0; for case in $(CLOCK_CAPTURE_BAD); do \
	    IFS=: read -r name expected <<< "$$case"; \
	    if python3 scripts/clock_table.py $(CLOCK_CASES)/complete --capture $(CLOCK_CASES)/$$name \
	        --def $(CLOCK_CASES)/strip.def --lef tests/cases/corridor_overflow/pra_bank.lef \
	        --out $(CAPTURE_BUILD)/bad/clock_table.$$name.txt > $(CAPTURE_BUILD)/bad/clock_table.$$name.log 2>&1; \
	    then echo "clock_table passed the case $$name"; status=1; \
	    elif ! grep -q "clock_table: FAIL $$expected" $(CAPTURE_BUILD)/bad/clock_table.$$name.log; \
	    then echo "clock_table failed on the case $$name for another reason:"; tail -n 2 $(CAPTURE_BUILD)/bad/clock_table.$$name.log; status=1; \
	    else echo "clock_table failed on the case $$name, as it must: $$(grep -m 1 'clock_table: FAIL' $(CAPTURE_BUILD)/bad/clock_table.$$name.log)"; fi; \
	done; exit $$status
