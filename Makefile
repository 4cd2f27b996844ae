# ----------------------------------------------------------------------------
# Makefile  Quzhou-PRA build, layout and checks
# ----------------------------------------------------------------------------
# Tool commands and thread counts are in tools/tools.mk. Each stage runs
# again only when the content of one of its inputs changes: a stamp file
# holds the sha256 of the inputs and is rewritten only when that differs.

SHELL      := bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.PHONY: all ci-flow synth-bank floorplan-bank place-bank equivalence-bank early-bank views-bank \
        check-floorplan-bank check-floorplan-bad clean-bank FORCE
.DELETE_ON_ERROR:

all: place-bank

# ============================================================================
# Content stamps
# ============================================================================
# $(call stamp,FILES): the stamp target's recipe
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

# ============================================================================
# pra_bank
# ============================================================================
BANK        := pra_bank
BANK_BUILD  := build/$(BANK)
BANK_SDC    := $(wildcard constraints/$(BANK)_*.sdc)
BANK_RTL    ?= $(wildcard rtl/pra_bank.v rtl/pra_bank_*.v rtl/pra_sram.v rtl/pra_clock_gate.v)
BANK_SETUP  := $(wildcard flow/$(BANK)/*.tcl)
FLOW_COMMON := flow/lib/platform.tcl flow/lib/common.tcl tools/tools.mk

bank_layout        = $(call layout,$(BANK),$(BANK_BUILD),$(1),$(2))
bank_layout_status = $(call layout_status,$(BANK),$(BANK_BUILD),$(1),$(2))

# ---- synthesis ------------------------------------------------------------------
BANK_SYNTH_IN := $(BANK_RTL) $(BANK_SDC) tools/synth.tcl $(FLOW_COMMON)

$(BANK_BUILD)/1_synth.stamp: $(BANK_SYNTH_IN) FORCE
	$(call stamp,$(BANK_SYNTH_IN))

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/1_synth.stamp
	@echo "synthesis: $(BANK)"
	@mkdir -p $(BANK_BUILD)/logs
	@$(call synthesize,$(BANK),$(BANK_RTL),constraints/$(BANK)_func.sdc,$(BANK_BUILD),$(BANK_BUILD)/logs/1_synth.log)
	@cat $(BANK_BUILD)/reports/1_synth.summary.rpt

synth-bank: $(BANK_BUILD)/1_synth.v

# ---- floorplan ------------------------------------------------------------------
BANK_FLOORPLAN_IN := $(BANK_BUILD)/1_synth.v $(BANK_SDC) $(BANK_SETUP) flow/lib/floorplan.tcl \
                     $(FLOW_COMMON)

$(BANK_BUILD)/2_floorplan.stamp: $(BANK_FLOORPLAN_IN) FORCE
	$(call stamp,$(BANK_FLOORPLAN_IN))

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/2_floorplan.stamp
	@echo "floorplan: $(BANK)"
	@NETLIST=$(BANK_BUILD)/1_synth.v $(call bank_layout,flow/lib/floorplan.tcl,$(BANK_BUILD)/logs/2_floorplan.log)

floorplan-bank: $(BANK_BUILD)/2_floorplan.odb

# ---- scan swap, global and detailed placement --------------------------------------------
BANK_SCAN_IN   := $(BANK_BUILD)/2_floorplan.odb $(BANK_SDC) $(BANK_SETUP) flow/lib/scan_swap.tcl \
                  $(FLOW_COMMON)
BANK_GLOBAL_IN := $(BANK_BUILD)/3_scan.odb $(BANK_SDC) $(BANK_SETUP) flow/lib/global_place.tcl \
                  flow/lib/scan_stitch.tcl flow/lib/checks.tcl $(FLOW_COMMON)
BANK_DETAIL_IN := $(BANK_BUILD)/4_global_place.odb $(BANK_SDC) $(BANK_SETUP) \
                  flow/lib/detail_place.tcl flow/lib/checks.tcl $(FLOW_COMMON)
BANK_MODES_IN  := $(BANK_BUILD)/5_place.odb $(BANK_SDC) $(BANK_SETUP) flow/lib/timing_modes.tcl \
                  $(FLOW_COMMON)

$(BANK_BUILD)/3_scan.stamp: $(BANK_SCAN_IN) FORCE
	$(call stamp,$(BANK_SCAN_IN))

$(BANK_BUILD)/3_scan.odb: $(BANK_BUILD)/3_scan.stamp
	@echo "scan swap: $(BANK)"
	@$(call bank_layout,flow/lib/scan_swap.tcl,$(BANK_BUILD)/logs/3_scan.log)

$(BANK_BUILD)/4_global_place.stamp: $(BANK_GLOBAL_IN) FORCE
	$(call stamp,$(BANK_GLOBAL_IN))

$(BANK_BUILD)/4_global_place.odb: $(BANK_BUILD)/4_global_place.stamp
	@echo "global placement and scan stitching: $(BANK)"
	@$(call bank_layout,flow/lib/global_place.tcl,$(BANK_BUILD)/logs/4_global_place.log)

$(BANK_BUILD)/5_place.stamp: $(BANK_DETAIL_IN) FORCE
	$(call stamp,$(BANK_DETAIL_IN))

$(BANK_BUILD)/5_place.odb: $(BANK_BUILD)/5_place.stamp
	@echo "detailed placement: $(BANK)"
	@$(call bank_layout,flow/lib/detail_place.tcl,$(BANK_BUILD)/logs/5_place.log)

$(BANK_BUILD)/5_place.modes.stamp: $(BANK_MODES_IN) FORCE
	$(call stamp,$(BANK_MODES_IN))

$(BANK_BUILD)/reports/5_place.func.rpt: $(BANK_BUILD)/5_place.modes.stamp
	@echo "placed timing by mode: $(BANK)"
	@for mode in func shift; do \
	    STAGE=5_place MODE=$$mode $(call bank_layout,flow/lib/timing_modes.tcl,$(BANK_BUILD)/logs/5_place.$$mode.log) \
	    && head -n 3 $(BANK_BUILD)/reports/5_place.$$mode.rpt | sed "s/^/  $$mode: /" || exit 1; \
	done

place-bank: $(BANK_BUILD)/reports/5_place.func.rpt

# ---- floorplan and scan targets ---------------------------------------------------------
check-floorplan-bank: $(BANK_BUILD)/5_place.odb
	@$(call bank_layout_status,scripts/check_floorplan.tcl,$(BANK_BUILD)/logs/check_floorplan.log); \
	    status=$$?; grep '^check_floorplan' $(BANK_BUILD)/logs/check_floorplan.log; exit $$status

# A placed database with faults planted in it must fail the check.
check-floorplan-bad: $(BANK_BUILD)/5_place.odb
	@mkdir -p $(BANK_BUILD)/bad
	@$(call bank_layout,tests/cases/bad_floorplan.tcl,$(BANK_BUILD)/logs/bad_floorplan.log)
	@if CHECK_STAGE=bad/5_place $(call bank_layout_status,scripts/check_floorplan.tcl,$(BANK_BUILD)/logs/check_floorplan_bad.log); \
	then echo "check_floorplan passed a bad floorplan"; exit 1; \
	else grep '^check_floorplan' $(BANK_BUILD)/logs/check_floorplan_bad.log; \
	     echo "check_floorplan failed on the bad floorplan, as it must"; fi

# ---- equivalence of the placed netlist with the RTL ------------------------------------------
BANK_EQUIV := $(BANK_BUILD)/equivalence

equivalence-bank: $(BANK_BUILD)/5_place.odb
	@echo "equivalence: placed $(BANK) against its RTL"
	@rm -rf $(BANK_EQUIV) && mkdir -p $(BANK_EQUIV)/in
	@STAGE=5_place NETLIST_OUT=$(BANK_EQUIV)/in/net.v \
	    $(call bank_layout,flow/lib/equivalence_netlist.tcl,$(BANK_BUILD)/logs/equivalence_netlist.log)
	@$(call reference,$(BANK),$(BANK_RTL),$(BANK_EQUIV)/in/ref.v,$(BANK_BUILD)/logs/reference.log)
	@cp -r $(BANK_BUILD)/stages $(BANK_EQUIV)/in/stages
	@$(call equivalence,$(BANK),$(BANK_EQUIV),clk,$(BANK_BUILD)/logs/equivalence.log)

# ---- abstract and timing views for the top ------------------------------------------------
# Written from the latest bank stage, one corner per session.
BANK_VIEW_STAGE := 5_place
BANK_VIEWS_IN   := $(BANK_BUILD)/$(BANK_VIEW_STAGE).odb $(BANK_SDC) $(BANK_SETUP) flow/lib/views.tcl \
                   $(FLOW_COMMON)

$(BANK_BUILD)/views.stamp: $(BANK_VIEWS_IN) FORCE
	$(call stamp,$(BANK_VIEWS_IN))

$(BANK_BUILD)/views/pra_bank.lef $(BANK_BUILD)/views/pra_bank_SS.lib \
$(BANK_BUILD)/views/pra_bank_FF.lib $(BANK_BUILD)/views/pra_bank_TT.lib &: $(BANK_BUILD)/views.stamp
	@echo "views: $(BANK) from $(BANK_VIEW_STAGE)"
	@for corner in slow fast typical; do \
	    STAGE=$(BANK_VIEW_STAGE) CORNER=$$corner \
	    $(call bank_layout,flow/lib/views.tcl,$(BANK_BUILD)/logs/views_$$corner.log) || exit 1; \
	done

views-bank: $(BANK_BUILD)/views/pra_bank.lef

# ---- early sign-off on the placed layout -----------------------------------------------------
early-bank: $(BANK_BUILD)/5_place.odb
	signoff run signoff/$(BANK).toml --early $(BANK_BUILD)/5_place.def

# ---- housekeeping ----------------------------------------------------------------------------
clean-bank:
	rm -rf $(BANK_BUILD)

# ============================================================================
# pra_top
# ============================================================================
-include flow/pra_top/top.mk

# ============================================================================
# Continuous integration
# ============================================================================
# The bank flow through placement, which stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply;
# the floorplan check and its planted faults; then the placed netlist
# against the RTL, then the early sign-off.
ci-flow:
	$(MAKE) place-bank
	$(MAKE) check-floorplan-bank
	$(MAKE) check-floorplan-bad
	$(MAKE) equivalence-bank
	$(MAKE) early-bank
