# ----------------------------------------------------------------------------
# top.mk  pra_top synthesis, floorplan, placement and trial route
# ----------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk. Stages rerun only when the
# content of an input changes, as for the bank.

.PHONY: synth-top floorplan-top place-top groute-top corridors-top corridors-bad early-top clean-top \
        cts-top route-top eco-top gds-top signoff-top flat-timing flat-timing-bad clock-table clock-table-bad

TOP          := pra_top
TOP_BUILD    := build/$(TOP)$(GRADE_SUFFIX)
TOP_SDC      := $(wildcard constraints/$(TOP)_*.sdc)
TOP_RTL      ?= $(wildcard rtl/*.v)
TOP_SETUP    := flow/$(TOP)/setup.tcl
BANK_VIEWS   ?= build/pra_bank/views
BANK_LEF     := $(BANK_VIEWS)/pra_bank.lef
BANK_LIBS    := $(BANK_VIEWS)/pra_bank_SS.lib $(BANK_VIEWS)/pra_bank_FF.lib $(BANK_VIEWS)/pra_bank_TT.lib
TOP_COMMON   := flow/lib/platform.tcl flow/lib/common.tcl tools/tools.mk flow/$(TOP)/top.mk \
                $(TOP_SETUP) $(BANK_LEF) $(BANK_LIBS) $(GRADE_FILES)
export BANK_VIEWS

# The top's runs take six threads, as they share the machine with the bank's.
$(TOP_BUILD)/%: SYNTH_THREADS := 6
$(TOP_BUILD)/%: PNR_THREADS   := 6

# A speed grade's period reaches the top's constraints as CLK_PERIOD_PS;
# the released top leaves it unset.
TOP_ENV    := $(if $(GRADE_PERIOD_PS),CLK_PERIOD_PS=$(GRADE_PERIOD_PS))
top_layout = $(TOP_ENV) $(call layout,$(TOP),$(TOP_BUILD),$(1),$(2))

# ============================================================================
# Synthesis
# ============================================================================
# The banks stay black boxes; the layout links them to their abstract.
TOP_SYNTH_IN := $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl flow/lib/platform.tcl tools/tools.mk $(GRADE_FILES)

$(TOP_BUILD)/1_synth.stamp: $(TOP_SYNTH_IN) FORCE
	$(call stamp,$(TOP_SYNTH_IN))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@echo "synthesis: $(TOP)"
	@mkdir -p $(TOP_BUILD)/logs
	@DESIGN=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_OUT=$(TOP_BUILD) $(TOP_ENV) \
	    THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth_top.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(TOP_BUILD)/reports/1_synth.summary.rpt

synth-top: $(TOP_BUILD)/1_synth.v

# ============================================================================
# Floorplan
# ============================================================================
TOP_FLOORPLAN_IN := $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_COMMON) flow/lib/floorplan.tcl \
                    flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/pdn.tcl

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_FLOORPLAN_IN) FORCE
	$(call stamp,$(TOP_FLOORPLAN_IN))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	@echo "floorplan: $(TOP)"
	@NETLIST=$(TOP_BUILD)/1_synth.v $(call top_layout,flow/lib/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)
	@grep '^floorplan:' $(TOP_BUILD)/logs/2_floorplan.log

floorplan-top: $(TOP_BUILD)/2_floorplan.odb

# ============================================================================
# Scan swap, global and detailed placement
# ============================================================================
TOP_SCAN_IN   := $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_COMMON) flow/lib/scan_swap.tcl
TOP_GLOBAL_IN := $(TOP_BUILD)/3_scan.odb $(TOP_SDC) $(TOP_COMMON) flow/$(TOP)/global_place.tcl \
                 flow/$(TOP)/scan_stitch.tcl flow/lib/checks.tcl
TOP_DETAIL_IN := $(TOP_BUILD)/4_global_place.odb $(TOP_SDC) $(TOP_COMMON) flow/lib/detail_place.tcl \
                 flow/lib/checks.tcl
TOP_REPORT_IN := $(TOP_BUILD)/5_place.odb $(TOP_SDC) $(TOP_COMMON) flow/lib/timing_modes.tcl \
                 flow/$(TOP)/paths.tcl flow/$(TOP)/ir.tcl flow/$(TOP)/image.tcl

$(TOP_BUILD)/3_scan.stamp: $(TOP_SCAN_IN) FORCE
	$(call stamp,$(TOP_SCAN_IN))

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.stamp
	@echo "scan swap: $(TOP)"
	@$(call top_layout,flow/lib/scan_swap.tcl,$(TOP_BUILD)/logs/3_scan.log)

$(TOP_BUILD)/4_global_place.stamp: $(TOP_GLOBAL_IN) FORCE
	$(call stamp,$(TOP_GLOBAL_IN))

$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/4_global_place.stamp
	@echo "global placement and spine scan chains: $(TOP)"
	@$(call top_layout,flow/$(TOP)/global_place.tcl,$(TOP_BUILD)/logs/4_global_place.log)
	@grep '^scan stitch:' $(TOP_BUILD)/logs/4_global_place.log

$(TOP_BUILD)/5_place.stamp: $(TOP_DETAIL_IN) FORCE
	$(call stamp,$(TOP_DETAIL_IN))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.stamp
	@echo "detailed placement: $(TOP)"
	@$(call top_layout,flow/lib/detail_place.tcl,$(TOP_BUILD)/logs/5_place.log)

$(TOP_BUILD)/5_place.reports.stamp: $(TOP_REPORT_IN) FORCE
	$(call stamp,$(TOP_REPORT_IN))

$(TOP_BUILD)/reports/5_place.paths.rpt: $(TOP_BUILD)/5_place.reports.stamp
	@echo "placed timing by mode and by bank: $(TOP)"
	@for mode in func shift; do \
	    STAGE=5_place MODE=$$mode $(call top_layout,flow/lib/timing_modes.tcl,$(TOP_BUILD)/logs/5_place.$$mode.log) \
	    && head -n 3 $(TOP_BUILD)/reports/5_place.$$mode.rpt | sed "s/^/  $$mode: /" || exit 1; \
	done
	@STAGE=5_place $(call top_layout,flow/$(TOP)/paths.tcl,$(TOP_BUILD)/logs/5_place.paths.log)
	@cat $@
	@STAGE=5_place $(call top_layout,flow/$(TOP)/ir.tcl,$(TOP_BUILD)/logs/5_place.ir.log)
	@grep -E '^Net|^Percentage' $(TOP_BUILD)/reports/5_place.ir.rpt
	@BUILD=$(TOP_BUILD) STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/$(TOP)/image.tcl \
	    > $(TOP_BUILD)/logs/5_place.image.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/5_place.image.log; exit 1; }
	@echo "picture: $(TOP_BUILD)/5_place.png"

place-top: $(TOP_BUILD)/reports/5_place.paths.rpt

# ============================================================================
# Trial global route and corridor overflow
# ============================================================================
TOP_GROUTE_IN := $(TOP_BUILD)/5_place.odb $(TOP_SDC) $(TOP_COMMON) flow/$(TOP)/groute.tcl

$(TOP_BUILD)/6_groute.stamp: $(TOP_GROUTE_IN) FORCE
	$(call stamp,$(TOP_GROUTE_IN))

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/6_groute.stamp
	@echo "trial global route: $(TOP)"
	@$(call top_layout,flow/$(TOP)/groute.tcl,$(TOP_BUILD)/logs/6_groute.log)
	@head -n 3 $(TOP_BUILD)/reports/6_groute.timing.rpt

groute-top: $(TOP_BUILD)/6_groute.odb

corridors-top: $(TOP_BUILD)/6_groute.odb
	@python3 scripts/corridor_overflow.py --def $(TOP_BUILD)/6_groute.def --lef $(BANK_LEF) \
	    --congestion $(TOP_BUILD)/reports/6_groute.congestion.rpt

# A congestion report with overflow planted in a channel must fail the check.
corridors-bad:
	@if python3 scripts/corridor_overflow.py --def tests/cases/corridor_overflow/strip.def \
	    --lef tests/cases/corridor_overflow/pra_bank.lef \
	    --congestion tests/cases/corridor_overflow/congestion.rpt; \
	then echo "corridor_overflow passed a report with overflow"; exit 1; \
	else echo "corridor_overflow failed on the planted overflow, as it must"; fi

# ============================================================================
# Clock tree, global and detailed route
# ============================================================================
# Each stage is timed at SS and FF and ends with the clock arrivals at the
# bank pins, the spine and the port registers (reports/STAGE.clock.rpt).
TOP_CLOCK    := flow/$(TOP)/clock_arrival.tcl flow/$(TOP)/clock_balance.tcl flow/$(TOP)/checks.tcl \
                flow/$(TOP)/ports.tcl flow/lib/checks.tcl tools/net_layers.tcl
TOP_CTS_IN   := $(TOP_BUILD)/5_place.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_CLOCK) flow/$(TOP)/clock_tree.tcl
TOP_GRT_IN   := $(TOP_BUILD)/6_cts.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_CLOCK) flow/$(TOP)/global_route.tcl
TOP_ROUTE_IN := $(TOP_BUILD)/7_global_route.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_CLOCK) flow/$(TOP)/route.tcl

$(TOP_BUILD)/6_cts.stamp: $(TOP_CTS_IN) FORCE
	$(call stamp,$(TOP_CTS_IN))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	@echo "clock tree: $(TOP)"
	@$(call top_layout,flow/$(TOP)/clock_tree.tcl,$(TOP_BUILD)/logs/6_cts.log)
	@grep -h 'CTS-0901\|^clock tree: .*spine\|^clock tree: shift' $(TOP_BUILD)/logs/6_cts.log | sed 's/^/  /'
	@head -n 5 $(TOP_BUILD)/reports/6_cts.timing.rpt | sed 's/^/  /'

$(TOP_BUILD)/7_global_route.stamp: $(TOP_GRT_IN) FORCE
	$(call stamp,$(TOP_GRT_IN))

$(TOP_BUILD)/7_global_route.odb: $(TOP_BUILD)/7_global_route.stamp
	@echo "global route: $(TOP)"
	@$(call top_layout,flow/$(TOP)/global_route.tcl,$(TOP_BUILD)/logs/7_global_route.log)
	@grep -h 'GRT-9010\|GRT-9011' $(TOP_BUILD)/logs/7_global_route.log | sed 's/^/  /'
	@head -n 5 $(TOP_BUILD)/reports/7_global_route.timing.rpt | sed 's/^/  /'

$(TOP_BUILD)/8_route.stamp: $(TOP_ROUTE_IN) FORCE
	$(call stamp,$(TOP_ROUTE_IN))

$(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route.def $(TOP_BUILD)/8_route.spef &: $(TOP_BUILD)/8_route.stamp
	@echo "detailed route and fill: $(TOP)"
	@$(call top_layout,flow/$(TOP)/route.tcl,$(TOP_BUILD)/logs/8_route.log)
	@grep -h 'DRT-0199' $(TOP_BUILD)/logs/8_route.log | tail -n 1 | sed 's/^/  /'
	@head -n 5 $(TOP_BUILD)/reports/8_route.timing.rpt | sed 's/^/  /'

cts-top: $(TOP_BUILD)/6_cts.odb
route-top: $(TOP_BUILD)/8_route.odb

# ============================================================================
# ECO on the routed layout
# ============================================================================
# As for the bank, with the change list eco/pra_top.changes if there is one.
TOP_FINAL  ?= 9_eco
TOP_ECO_IN := $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route.spef $(TOP_SDC) $(TOP_COMMON) $(TOP_CLOCK) \
              flow/$(TOP)/eco.tcl flow/lib/eco.tcl flow/lib/eco_modes.tcl $(wildcard eco/$(TOP).changes)

$(TOP_BUILD)/9_eco.stamp: $(TOP_ECO_IN) FORCE
	$(call stamp,$(TOP_ECO_IN))

$(TOP_BUILD)/9_eco.odb $(TOP_BUILD)/9_eco.def $(TOP_BUILD)/9_eco.spef &: $(TOP_BUILD)/9_eco.stamp
	@echo "ECO: $(TOP)"
	@rm -f $(TOP_BUILD)/reports/9_eco.modes.rpt
	@$(call eco_modes,$(TOP),$(TOP_BUILD),8_route,$(TOP_ENV))
	@$(call top_layout,flow/$(TOP)/eco.tcl,$(TOP_BUILD)/logs/9_eco.log)
	@$(call eco_modes,$(TOP),$(TOP_BUILD),9_eco,$(TOP_ENV))
	@grep -h '^eco:' $(TOP_BUILD)/logs/9_eco.log | sed 's/^/  /'
	@sed 's/^/  /' $(TOP_BUILD)/reports/9_eco.figures.rpt $(TOP_BUILD)/reports/9_eco.modes.rpt

eco-top: $(TOP_BUILD)/9_eco.odb

# ============================================================================
# GDS and picture
# ============================================================================
# The banks are streamed from their own GDS, not drawn from their abstract.
TOP_GDS    := $(TOP_BUILD)/$(TOP).gds
TOP_GDS_IN := $(TOP_BUILD)/$(TOP_FINAL).def $(BANK_VIEWS)/pra_bank.gds flow/$(TOP)/gds.py flow/lib/kit_files.tcl \
              flow/lib/platform.tcl

$(TOP_BUILD)/gds.stamp: $(TOP_GDS_IN) FORCE
	$(call stamp,$(TOP_GDS_IN))

$(TOP_GDS): $(TOP_BUILD)/gds.stamp
	@echo "GDS: $(TOP) from $(TOP_FINAL)"
	@klayout -zz -r flow/$(TOP)/gds.py -rd top=$(TOP) -rd def_file=$(TOP_BUILD)/$(TOP_FINAL).def \
	    -rd lyt="$$(tclsh flow/lib/kit_files.tcl lyt)" \
	    -rd lefs="$$(tclsh flow/lib/kit_files.tcl lefs) $(BANK_LEF)" \
	    -rd cells="$$(tclsh flow/lib/kit_files.tcl cell_gds)" -rd blocks=$(BANK_VIEWS)/pra_bank.gds \
	    -rd black_boxes="$$(tclsh flow/lib/kit_files.tcl black_boxes)" -rd out_file=$(@:.gds=.new.gds) \
	    > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@grep '^gds:' $(TOP_BUILD)/logs/gds.log | sed 's/^/  /'
	@BUILD=$(TOP_BUILD) STAGE=$(TOP_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/$(TOP)/picture.tcl \
	    > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	@echo "  picture: $(TOP_BUILD)/final.png"

gds-top: $(TOP_GDS)

# ============================================================================
# Whole sign-off
# ============================================================================
# One whole run at a time on the machine; it takes over an hour, most of
# it the sampled DRC windows and the mutants.
signoff-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/$(TOP_FINAL).def $(TOP_GDS)
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_ARGS)

# ============================================================================
# Flat timing across both levels and the clock table
# ============================================================================
# Both levels' final netlists and extracted parasitics as sign-off wrote
# them, in sta, one mode and corner per session.
TOP_SIGNOFF  ?= build/signoff/$(TOP)$(GRADE_SUFFIX)
BANK_SIGNOFF ?= build/signoff/pra_bank$(GRADE_SUFFIX)
FLAT_BUILD   := build/flat_timing$(GRADE_SUFFIX)
FLAT_SCENES  := func:slow func:fast shift:slow shift:fast

# $(call flat_timing,TOP_OUT,BANK_OUT,FOLDER): one shell command; the four
# scenes run side by side, each on one core.
flat_timing = mkdir -p $(3) && rm -f $(3)/*.failed $(3)/summary.*.txt $(3)/clocks.*.tsv $(3)/boundary.*.tsv && \
	for scene in $(FLAT_SCENES); do \
	    ( MODE=$${scene%%:*} CORNER=$${scene\#*:} TOP_OUT=$(1) BANK_OUT=$(2) OUT=$(3) $(TOP_ENV) \
	      taskset -c 11-14 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	      > $(3)/$${scene/:/_}.log 2>&1 || touch $(3)/$${scene/:/_}.failed ) & \
	done; wait; status=0; \
	for scene in $(FLAT_SCENES); do \
	    if [ -e $(3)/$${scene/:/_}.failed ]; then grep -h 'Error' $(3)/$${scene/:/_}.log | tail -n 2; status=1; fi; \
	done; exit $$status

flat-timing:
	@$(call flat_timing,$(TOP_SIGNOFF),$(BANK_SIGNOFF),$(FLAT_BUILD))
	@cat $(FLAT_BUILD)/summary.*.txt

clock-table:
	@python3 scripts/clock_table.py $(FLAT_BUILD) --def $(TOP_SIGNOFF)/layout/final.def --lef $(BANK_LEF) \
	    --out $(FLAT_BUILD)/clock_table.txt

# The flat run on a bank netlist that misses one instance's parasitics must
# fail. So must the clock table on each case: a scene's arrivals gone, a
# bank's commit paths gone from the boundary report, and a bank gone from
# the placement.
flat-timing-bad:
	@if ( $(call flat_timing,$(TOP_SIGNOFF),tests/cases/flat_timing/bank_without_parasitics,$(FLAT_BUILD)/bad) ); \
	then echo "flat_timing passed a bank without parasitics"; exit 1; \
	else echo "flat_timing failed on the bank without parasitics, as it must"; fi

CLOCK_CASES := tests/cases/clock_table
CLOCK_BAD   := scene_missing:strip.def:'no .*clocks.shift_fast.tsv' \
               boundary_missing:strip.def:'.*no hold row for the commit pins of bank.5.' \
               complete:strip_seven_banks.def:'.*places no bank.6.'

clock-table-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@status=0; for case in $(CLOCK_BAD); do \
	    IFS=: read -r name placement expected <<< "$$case"; \
	    if python3 scripts/clock_table.py $(CLOCK_CASES)/$$name --def $(CLOCK_CASES)/$$placement \
	        --lef tests/cases/corridor_overflow/pra_bank.lef \
	        --out $(FLAT_BUILD)/bad/clock_table.$$name.txt > $(FLAT_BUILD)/bad/clock_table.$$name.log 2>&1; \
	    then echo "clock_table passed the case $$name"; status=1; \
	    elif ! grep -q "clock_table: FAIL $$expected" $(FLAT_BUILD)/bad/clock_table.$$name.log; \
	    then echo "clock_table failed on the case $$name for another reason:"; tail -n 2 $(FLAT_BUILD)/bad/clock_table.$$name.log; status=1; \
	    else echo "clock_table failed on the case $$name, as it must: $$(tail -n 1 $(FLAT_BUILD)/bad/clock_table.$$name.log)"; fi; \
	done; exit $$status

# ---- early sign-off on the synthesized netlist ------------------------------------------------
# CI does not place the top, so the early check reads its netlist.
early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/1_synth.v

# ---- housekeeping ----------------------------------------------------------------------------
clean-top:
	rm -rf $(TOP_BUILD)
