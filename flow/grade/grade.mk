# ----------------------------------------------------------------------------
# grade.mk  Timing ECO, views and checks of a speed grade
# ----------------------------------------------------------------------------
# Included at the end of the Makefile when GRADE is set. The grade's file
# (flow/grade/$(GRADE).mk) names the released layouts that each level
# starts from; they are built without GRADE first.

.PHONY: grade-bank grade-views-bank grade-gds-bank grade-top grade-gds-top grade-signoff-bank \
        grade-signoff-top grade-scan-flush grade-check-bank grade-signoff-chain

GRADE_BANK         := build/$(BANK)$(GRADE_SUFFIX)
GRADE_TOP          := $(TOP_BUILD)
GRADE_SIGNOFF_JOBS := 6

# The sign-off command's planted faults rebuild the patched sources with a
# plain make, which must not inherit the grade.
grade_signoff = MAKEFLAGS= MAKELEVEL= GRADE= signoff run

# $(call grade_eco,DESIGN,BUILD,START,STAGE,MARGIN,LOG): threshold swaps on
# a copy of the start stage, both modes timed at SS and FF before and after
grade_eco = mkdir -p $(2)/logs $(2)/reports \
	&& cp $(3).odb $(2)/$(notdir $(3)).odb && cp $(3).spef $(2)/$(notdir $(3)).spef \
	&& rm -f $(2)/reports/9_eco.modes.rpt \
	&& $(call eco_modes,$(1),$(2),$(notdir $(3)),$(TOP_ENV)) \
	&& START_STAGE=$(notdir $(3)) ECO_STAGE=$(4) ECO_SETUP_MARGIN=$(5) $(TOP_ENV) \
	   $(call layout,$(1),$(2),flow/lib/eco_timing.tcl,$(6)) \
	&& $(call eco_modes,$(1),$(2),$(4),$(TOP_ENV)) \
	&& mv $(2)/reports/9_eco.modes.rpt $(2)/reports/$(4).modes.rpt

# ============================================================================
# Bank
# ============================================================================
GRADE_BANK_IN := $(GRADE_BANK_START).odb $(GRADE_BANK_START).spef $(BANK_SDC) $(BANK_SETUP) \
                 flow/lib/eco_timing.tcl flow/lib/eco.tcl flow/lib/eco_modes.tcl flow/lib/checks.tcl \
                 $(FLOW_COMMON) $(GRADE_FILES)

$(GRADE_BANK)/$(GRADE_BANK_STAGE).stamp: $(GRADE_BANK_IN) FORCE
	$(call stamp,$(GRADE_BANK_IN))

$(GRADE_BANK)/$(GRADE_BANK_STAGE).odb $(GRADE_BANK)/$(GRADE_BANK_STAGE).def \
$(GRADE_BANK)/$(GRADE_BANK_STAGE).spef &: $(GRADE_BANK)/$(GRADE_BANK_STAGE).stamp
	@echo "timing ECO: $(BANK) at $(GRADE_NAME) from $(GRADE_BANK_START)"
	@$(call grade_eco,$(BANK),$(GRADE_BANK),$(GRADE_BANK_START),$(GRADE_BANK_STAGE),$(GRADE_BANK_MARGIN_PS),$(GRADE_BANK)/logs/$(GRADE_BANK_STAGE).log)
	@grep -h '^eco: .*swapped' $(GRADE_BANK)/logs/$(GRADE_BANK_STAGE).log | sed 's/^/  /'
	@sed 's/^/  /' $(GRADE_BANK)/reports/$(GRADE_BANK_STAGE).figures.rpt $(GRADE_BANK)/reports/$(GRADE_BANK_STAGE).modes.rpt

grade-bank: $(GRADE_BANK)/$(GRADE_BANK_STAGE).odb

# ---- abstract and timing views at the grade's period ------------------------------------
GRADE_VIEWS_IN := $(GRADE_BANK)/$(GRADE_BANK_STAGE).odb $(GRADE_BANK)/$(GRADE_BANK_STAGE).spef $(BANK_SDC) \
                  $(BANK_SETUP) flow/lib/views.tcl $(FLOW_COMMON) $(GRADE_FILES)

$(GRADE_BANK)/views.stamp: $(GRADE_VIEWS_IN) FORCE
	$(call stamp,$(GRADE_VIEWS_IN))

$(BANK_VIEWS)/pra_bank.lef $(BANK_VIEWS)/pra_bank_SS.lib \
$(BANK_VIEWS)/pra_bank_FF.lib $(BANK_VIEWS)/pra_bank_TT.lib &: $(GRADE_BANK)/views.stamp
	@echo "views: $(BANK) at $(GRADE_NAME) from $(GRADE_BANK_STAGE)"
	@for corner in slow fast typical; do \
	    STAGE=$(GRADE_BANK_STAGE) CORNER=$$corner $(TOP_ENV) \
	    $(call layout,$(BANK),$(GRADE_BANK),flow/lib/views.tcl,$(GRADE_BANK)/logs/views_$$corner.log) || exit 1; \
	done

grade-views-bank: $(BANK_VIEWS)/pra_bank.lef

# ---- GDS ------------------------------------------------------------------------------------
GRADE_BANK_GDS    := $(BANK_VIEWS)/$(BANK).gds
GRADE_BANK_GDS_IN := $(GRADE_BANK)/$(GRADE_BANK_STAGE).def flow/lib/gds.py flow/lib/kit_files.tcl flow/lib/platform.tcl

$(GRADE_BANK)/gds.stamp: $(GRADE_BANK_GDS_IN) FORCE
	$(call stamp,$(GRADE_BANK_GDS_IN))

$(GRADE_BANK_GDS): $(GRADE_BANK)/gds.stamp
	@echo "GDS: $(BANK) at $(GRADE_NAME) from $(GRADE_BANK_STAGE)"
	@mkdir -p $(dir $@)
	@klayout -zz -r flow/lib/gds.py -rd top=$(BANK) -rd def_file=$(GRADE_BANK)/$(GRADE_BANK_STAGE).def \
	    -rd lyt="$$(tclsh flow/lib/kit_files.tcl lyt)" -rd lefs="$$(tclsh flow/lib/kit_files.tcl lefs)" \
	    -rd cells="$$(tclsh flow/lib/kit_files.tcl cell_gds)" \
	    -rd black_boxes="$$(tclsh flow/lib/kit_files.tcl black_boxes)" -rd out_file=$(@:.gds=.new.gds) \
	    > $(GRADE_BANK)/logs/gds.log 2>&1 || { tail -n 20 $(GRADE_BANK)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@grep '^gds:' $(GRADE_BANK)/logs/gds.log | sed 's/^/  /'

grade-gds-bank: $(GRADE_BANK_GDS) $(BANK_VIEWS)/pra_bank.lef

# ---- sign-off and the bank's own checks ------------------------------------------------------
grade-signoff-bank: $(GRADE_BANK)/$(GRADE_BANK_STAGE).def $(GRADE_BANK_GDS)
	$(grade_signoff) signoff/$(BANK)$(GRADE_SUFFIX).toml -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

grade-check-bank: $(GRADE_BANK)/$(GRADE_BANK_STAGE).odb
	@CHECK_STAGE=$(GRADE_BANK_STAGE) CHECK_RECORD=$(BANK_CHECKS) CHECK_DESIGN=$(BANK)$(GRADE_SUFFIX) $(TOP_ENV) \
	    $(call layout_status,$(BANK),$(GRADE_BANK),scripts/check_clock_tree.tcl,$(GRADE_BANK)/logs/check_clock_tree.log); \
	    status=$$?; grep '^check_clock_tree' $(GRADE_BANK)/logs/check_clock_tree.log; \
	python3 scripts/check_vt_mix.py --design $(BANK)$(GRADE_SUFFIX) --record $(BANK_CHECKS) \
	    $(GRADE_BANK)/$(GRADE_BANK_STAGE).def $(BANK_KIT_LEFS) || status=1; \
	python3 scripts/check_hold_buffers.py --design $(BANK)$(GRADE_SUFFIX) --record $(BANK_CHECKS) \
	    $(GRADE_BANK)/$(GRADE_BANK_STAGE).def $(BANK_KIT_LEFS) || status=1; \
	exit $$status

# ============================================================================
# Top
# ============================================================================
GRADE_TOP_IN := $(GRADE_TOP_START).odb $(GRADE_TOP_START).spef $(TOP_SDC) $(TOP_COMMON) $(TOP_CLOCK) \
                flow/lib/eco_timing.tcl flow/lib/eco.tcl flow/lib/eco_modes.tcl

$(GRADE_TOP)/$(GRADE_TOP_STAGE).stamp: $(GRADE_TOP_IN) FORCE
	$(call stamp,$(GRADE_TOP_IN))

$(GRADE_TOP)/$(GRADE_TOP_STAGE).odb $(GRADE_TOP)/$(GRADE_TOP_STAGE).def \
$(GRADE_TOP)/$(GRADE_TOP_STAGE).spef &: $(GRADE_TOP)/$(GRADE_TOP_STAGE).stamp
	@echo "timing ECO: $(TOP) at $(GRADE_NAME) from $(GRADE_TOP_START)"
	@$(call grade_eco,$(TOP),$(GRADE_TOP),$(GRADE_TOP_START),$(GRADE_TOP_STAGE),$(GRADE_TOP_MARGIN_PS),$(GRADE_TOP)/logs/$(GRADE_TOP_STAGE).log)
	@grep -h '^eco: .*swapped' $(GRADE_TOP)/logs/$(GRADE_TOP_STAGE).log | sed 's/^/  /'
	@sed 's/^/  /' $(GRADE_TOP)/reports/$(GRADE_TOP_STAGE).figures.rpt $(GRADE_TOP)/reports/$(GRADE_TOP_STAGE).modes.rpt

grade-top: $(GRADE_TOP)/$(GRADE_TOP_STAGE).odb

# The top's GDS and picture come from gds-top of top.mk, whose final stage
# and bank views the grade's file sets.
grade-gds-top: $(TOP_GDS)

grade-signoff-top: $(GRADE_TOP)/$(GRADE_TOP_STAGE).def $(TOP_GDS)
	$(grade_signoff) signoff/$(TOP)$(GRADE_SUFFIX).toml -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ---- scan shift through the grade's top and banks ------------------------------------------
# Threshold swaps add no flop, so the released stitch reports give the chains.
SCAN_TOP_CHAINS := build/$(TOP)/logs/4_global_place.log
SCAN_BANK_FINAL := $(SCAN_BUILD)/$(BANK)/$(GRADE_BANK_STAGE).v
GRADE_SCAN_TOP  := $(SCAN_BUILD)/$(TOP)/$(GRADE_TOP_STAGE).v

$(SCAN_BANK_FINAL): $(GRADE_BANK)/$(GRADE_BANK_STAGE).odb
	@mkdir -p $(dir $@)
	@STAGE=$(GRADE_BANK_STAGE) NETLIST_OUT=$@ \
	    $(call layout,$(BANK),$(GRADE_BANK),scripts/write_netlist.tcl,$(dir $@)/write_final_netlist.log)

grade-scan-flush: $(SCAN_TOP_NETLIST) $(SCAN_BANK_FINAL)
	@$(call scan_flush_top,$(SCAN_TOP_NETLIST),$(SCAN_BUILD)/$(TOP)); \
	    status=$$?; grep 'scan_flush:' $(SCAN_BUILD)/$(TOP)/scan_flush.log || tail -n 20 $(SCAN_BUILD)/$(TOP)/scan_flush.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_flush: PASS' $(SCAN_BUILD)/$(TOP)/scan_flush.log; \
	    then echo "scan flush of the $(GRADE_NAME) $(TOP) failed"; exit 1; fi

# ============================================================================
# Whole sign-off of the grade
# ============================================================================
# Run by the Makefile's signoff target beside the released chain, at six
# jobs to its eight. The grade keeps every cell place of release 1.1, which
# its [frozen] tables prove, so the floorplan checks and the corridor
# overflow of the released levels hold for it.
grade-signoff-chain:
	$(MAKE) -j1 grade-signoff-bank SIGNOFF_ARGS="$(SIGNOFF_WHOLE)" || echo $(BANK)$(GRADE_SUFFIX) >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 grade-check-bank
	$(MAKE) -j1 grade-signoff-top SIGNOFF_ARGS="$(SIGNOFF_WHOLE)" || echo $(TOP)$(GRADE_SUFFIX) >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 check-top grade-scan-flush flat-timing clock-table
	$(MAKE) -j1 flat-timing-capture bank-timing-capture clock-table-capture
