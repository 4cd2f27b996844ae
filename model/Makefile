# ============================================================================
# Makefile  Murphi model checks of the claim protocol
# ============================================================================

BUILD   := $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16
THREADS ?= 2
SECONDS ?= 300

# sed edit that gives a model constant another value
set = -e 's/^\(  $(1) *: \).*;/\1$(2);/'

# ----------------------------------------------------------------------------
# Runs that must pass
# ----------------------------------------------------------------------------

PASS_RUNS := protocol pipeline_rows pipeline_bucket pipeline_buffer

protocol_source        := protocol.m
protocol_deadlock      := stuck

pipeline_rows_source   := pipeline.m

pipeline_bucket_source := pipeline.m
pipeline_bucket_edit   := $(call set,LAYOUT,0)

pipeline_buffer_source := pipeline.m
pipeline_buffer_edit   := $(call set,FILLERS,true) $(call set,REQUEST_LIMIT,0) \
                          $(call set,BUFFER_RECORDS,16) $(call set,MAX_WAIT,35)

# ----------------------------------------------------------------------------
# Runs that must fail, each with its message
# ----------------------------------------------------------------------------

FAULT_RUNS := pipeline_window3 pipeline_margin13 pipeline_tags4 pipeline_stuck \
              pipeline_double_release pipeline_skid_order pipeline_lane_order \
              pipeline_accept_order \
              protocol_table2 protocol_early_tag protocol_deadlock \
              protocol_grant_order protocol_pending

pipeline_window3_source        := pipeline.m
pipeline_window3_edit          := $(call set,WINDOW,3)
pipeline_window3_expect        := tuple granted twice

pipeline_margin13_source       := pipeline.m
pipeline_margin13_edit         := $(pipeline_buffer_edit) $(call set,MARGIN,13)
pipeline_margin13_expect       := write buffer overflow

pipeline_tags4_source          := pipeline.m
pipeline_tags4_edit            := $(call set,TAG_COUNT,4)
pipeline_tags4_expect          := every commit finds the tag table entry of its probe

pipeline_stuck_source          := pipeline.m
pipeline_stuck_edit            := $(call set,BUFFER_RECORDS,13)
pipeline_stuck_expect          := request waits too long

pipeline_double_release_source := pipeline.m
pipeline_double_release_edit   := -e 's/^        if found.valid then$$/        if found.valid \& found.claim then/'
pipeline_double_release_expect := release freed a slot the tuple does not hold

pipeline_skid_order_source     := pipeline.m
pipeline_skid_order_edit       := -e 's/:= old.skid\[0\]\[lane\];$$/:= old.skid[old.skid_count[lane] - 1][lane];/'
pipeline_skid_order_expect     := grants of one lane out of request order

pipeline_lane_order_source     := pipeline.m
pipeline_lane_order_edit       := -e '/-- commit register into the write buffer/{n;s/for lane : lane_t do/for lane := 1 to 0 by -1 do/}'
pipeline_lane_order_expect     := stored claims match the grants

pipeline_accept_order_source   := pipeline.m
pipeline_accept_order_edit     := $(call set,ACCEPT_ORDER,true)
pipeline_accept_order_expect   := a younger request is decided before an older one

protocol_table2_source         := protocol.m
protocol_table2_edit           := $(call set,TABLE_ENTRIES,2)
protocol_table2_expect         := release freed a slot the tuple does not hold
protocol_table2_deadlock       := stuck

protocol_early_tag_source      := protocol.m
protocol_early_tag_edit        := $(call set,TAG_HOLD,0)
protocol_early_tag_expect      := every commit in flight names its own probe
protocol_early_tag_deadlock    := stuck

protocol_deadlock_source       := protocol.m
protocol_deadlock_edit         := $(call set,REQUEST_LIMIT,2) \
                                  -e 's/^  drain_busy$$/  drain_busy \& commit_count = 0/' \
                                  -e 's/^  commit_count > 0$$/  commit_count > 0 \& !drain_busy/'
protocol_deadlock_expect       := deadlock
protocol_deadlock_deadlock     := stuck

protocol_grant_order_source    := protocol.m
protocol_grant_order_edit      := -e 's/if grants\[lane\]\[0\].seq/if grants[lane][grant_count[lane] - 1].seq/'
protocol_grant_order_expect    := grant out of request order
protocol_grant_order_deadlock  := stuck

protocol_pending_source        := protocol.m
protocol_pending_edit          := -e 's/ \& !bucket_pending(lane, result.tag) then/ then/'
protocol_pending_expect        := tuple granted twice
protocol_pending_deadlock      := stuck

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all model clean
.SECONDARY:
.SECONDEXPANSION:

all: model

model: $(PASS_RUNS:%=$(BUILD)/%.pass) $(FAULT_RUNS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# A fault edit that changes nothing would turn into a clean run.
$(BUILD)/%.m: $$($$*_source) Makefile | $(BUILD)
	cp $< $@
	$(if $($*_edit),sed -i $($*_edit) $@)
	test -z "$($*_expect)" || ! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $(or $($*_deadlock),off) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(SECONDS) $< > $(BUILD)/$*.out
	grep -q 'No error found' $(BUILD)/$*.out
	grep 'states,' $(BUILD)/$*.out | tee $@

# The verifier exits 1 on a property failure; a time-out or crash is not one.
$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(SECONDS) $< > $(BUILD)/$*.out; test $$? -eq 1
	grep -q '$($*_expect)' $(BUILD)/$*.out
	echo '$*: $($*_expect)' | tee $@

clean:
	rm -rf $(BUILD)
