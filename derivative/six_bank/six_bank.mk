# ----------------------------------------------------------------------------
# six_bank.mk  Six-bank derivative pra_top_6bank, RTL to GDS
# ----------------------------------------------------------------------------
# Included at the end of the Makefile. The released sources stay as they
# are: rtl/, tb/ and model/ are copied, the counter clear patches and then
# this folder's patches are applied, and the top is laid out from that
# copy with six of the released bank's views. The stage scripts are the
# released top's, run with DESIGN=pra_top_6bank, so that they read the
# settings in flow/pra_top_6bank/.

.PHONY: six-bank-source six-bank-synth six-bank-floorplan six-bank-place six-bank-groute six-bank-corridors \
        six-bank-cts six-bank-route six-bank-eco six-bank-gds six-bank-early

D6         := pra_top_6bank
D6_DIR     := derivative/six_bank
D6_ROOT    := build/six_bank
D6_SOURCE  := $(D6_ROOT)/source
D6_BUILD   := build/$(D6)
D6_PATCHES := $(wildcard $(CC_DIR)/*.patch) $(wildcard $(D6_DIR)/*.patch)
D6_SETUP   := $(wildcard flow/$(D6)/*.tcl)
D6_SDC     := constraints/pra_top_func.sdc constraints/pra_top_shift.sdc constraints/pra_top_common.sdc
D6_COMMON  := flow/lib/platform.tcl flow/lib/common.tcl tools/tools.mk $(D6_DIR)/six_bank.mk $(D6_SETUP) \
              flow/pra_top/setup.tcl $(BANK_LEF) $(BANK_LIBS)

d6_layout        = $(call layout,$(D6),$(D6_BUILD),$(1),$(2))
d6_layout_status = $(call layout_status,$(D6),$(D6_BUILD),$(1),$(2))

# Six threads, as for the released top; private, so that a bank stage made
# as a prerequisite keeps its own count.
$(D6_BUILD)/%: private SYNTH_THREADS := 6
$(D6_BUILD)/%: private PNR_THREADS   := 6

# ============================================================================
# Patched sources
# ============================================================================
# A patch that does not apply exactly stops the build.
D6_SOURCE_IN := $(wildcard rtl/*.v tb/*.sv model/*.sv) $(D6_PATCHES)

$(D6_ROOT)/source.stamp: $(D6_SOURCE_IN) FORCE
	$(call stamp,$(D6_SOURCE_IN))

$(D6_SOURCE)/rtl/$(D6).v: $(D6_ROOT)/source.stamp
	@echo "patched sources: $(CC_DIR) and $(D6_DIR)"
	@rm -rf $(D6_SOURCE).new && mkdir -p $(D6_SOURCE).new
	@cp -r rtl tb model $(D6_SOURCE).new/
	@for patch in $(D6_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -F 0 -s -d $(D6_SOURCE).new < $$patch || exit 1; \
	    echo "  applied $$patch"; \
	done
	@rm -rf $(D6_SOURCE) && mv $(D6_SOURCE).new $(D6_SOURCE)

six-bank-source: $(D6_SOURCE)/rtl/$(D6).v

D6_RTL = $(sort $(wildcard $(D6_SOURCE)/rtl/*.v))

# ============================================================================
# Synthesis
# ============================================================================
D6_SYNTH_IN := $(D6_SOURCE)/rtl/$(D6).v $(D6_ROOT)/source.stamp $(D6_SDC) tools/synth_top.tcl \
               flow/lib/platform.tcl tools/tools.mk

$(D6_BUILD)/1_synth.stamp: $(D6_SYNTH_IN) FORCE
	$(call stamp,$(D6_SYNTH_IN))

$(D6_BUILD)/1_synth.v: $(D6_BUILD)/1_synth.stamp
	@echo "synthesis: $(D6)"
	@mkdir -p $(D6_BUILD)/logs
	@DESIGN=$(D6) SYNTH_FILES="$(D6_RTL)" SYNTH_SDC=constraints/pra_top_func.sdc SYNTH_OUT=$(D6_BUILD) \
	    THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth_top.tcl > $(D6_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(D6_BUILD)/logs/1_synth.log; exit 1; }
	@sed 's/^/  /' $(D6_BUILD)/reports/1_synth.summary.rpt

six-bank-synth: $(D6_BUILD)/1_synth.v

# ============================================================================
# Floorplan, scan swap, global and detailed placement
# ============================================================================
D6_FLOORPLAN_IN := $(D6_BUILD)/1_synth.v $(D6_SDC) $(D6_COMMON) flow/lib/floorplan.tcl \
                   flow/pra_top/floorplan.tcl flow/pra_top/pins.tcl flow/pra_top/pdn.tcl
D6_SCAN_IN      := $(D6_BUILD)/2_floorplan.odb $(D6_SDC) $(D6_COMMON) flow/lib/scan_swap.tcl
D6_GLOBAL_IN    := $(D6_BUILD)/3_scan.odb $(D6_SDC) $(D6_COMMON) flow/pra_top/global_place.tcl \
                   flow/pra_top/scan_stitch.tcl flow/lib/checks.tcl
D6_DETAIL_IN    := $(D6_BUILD)/4_global_place.odb $(D6_SDC) $(D6_COMMON) flow/lib/detail_place.tcl \
                   flow/lib/checks.tcl
D6_REPORT_IN    := $(D6_BUILD)/5_place.odb $(D6_SDC) $(D6_COMMON) flow/lib/timing_modes.tcl \
                   flow/pra_top/paths.tcl flow/pra_top/ir.tcl flow/pra_top/image.tcl

$(D6_BUILD)/2_floorplan.stamp: $(D6_FLOORPLAN_IN) FORCE
	$(call stamp,$(D6_FLOORPLAN_IN))

$(D6_BUILD)/2_floorplan.odb: $(D6_BUILD)/2_floorplan.stamp
	@echo "floorplan: $(D6)"
	@NETLIST=$(D6_BUILD)/1_synth.v $(call d6_layout,flow/lib/floorplan.tcl,$(D6_BUILD)/logs/2_floorplan.log)
	@grep '^floorplan:' $(D6_BUILD)/logs/2_floorplan.log | sed 's/^/  /'

$(D6_BUILD)/3_scan.stamp: $(D6_SCAN_IN) FORCE
	$(call stamp,$(D6_SCAN_IN))

$(D6_BUILD)/3_scan.odb: $(D6_BUILD)/3_scan.stamp
	@echo "scan swap: $(D6)"
	@$(call d6_layout,flow/lib/scan_swap.tcl,$(D6_BUILD)/logs/3_scan.log)

$(D6_BUILD)/4_global_place.stamp: $(D6_GLOBAL_IN) FORCE
	$(call stamp,$(D6_GLOBAL_IN))

$(D6_BUILD)/4_global_place.odb: $(D6_BUILD)/4_global_place.stamp
	@echo "global placement and spine scan chains: $(D6)"
	@$(call d6_layout,flow/pra_top/global_place.tcl,$(D6_BUILD)/logs/4_global_place.log)
	@grep '^scan stitch:' $(D6_BUILD)/logs/4_global_place.log | sed 's/^/  /'

$(D6_BUILD)/5_place.stamp: $(D6_DETAIL_IN) FORCE
	$(call stamp,$(D6_DETAIL_IN))

$(D6_BUILD)/5_place.odb: $(D6_BUILD)/5_place.stamp
	@echo "detailed placement: $(D6)"
	@$(call d6_layout,flow/lib/detail_place.tcl,$(D6_BUILD)/logs/5_place.log)

$(D6_BUILD)/5_place.reports.stamp: $(D6_REPORT_IN) FORCE
	$(call stamp,$(D6_REPORT_IN))

$(D6_BUILD)/reports/5_place.paths.rpt: $(D6_BUILD)/5_place.reports.stamp
	@echo "placed timing by mode and by bank: $(D6)"
	@for mode in func shift; do \
	    STAGE=5_place MODE=$$mode $(call d6_layout,flow/lib/timing_modes.tcl,$(D6_BUILD)/logs/5_place.$$mode.log) \
	    && head -n 3 $(D6_BUILD)/reports/5_place.$$mode.rpt | sed "s/^/  $$mode: /" || exit 1; \
	done
	@STAGE=5_place $(call d6_layout,flow/pra_top/paths.tcl,$(D6_BUILD)/logs/5_place.paths.log)
	@cat $@
	@STAGE=5_place $(call d6_layout,flow/pra_top/ir.tcl,$(D6_BUILD)/logs/5_place.ir.log)
	@grep -E '^Net|^Percentage' $(D6_BUILD)/reports/5_place.ir.rpt
	@BUILD=$(D6_BUILD) STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pra_top/image.tcl \
	    > $(D6_BUILD)/logs/5_place.image.log 2>&1 || { tail -n 30 $(D6_BUILD)/logs/5_place.image.log; exit 1; }
	@echo "picture: $(D6_BUILD)/5_place.png"

six-bank-floorplan: $(D6_BUILD)/2_floorplan.odb
six-bank-place: $(D6_BUILD)/reports/5_place.paths.rpt

# ============================================================================
# Trial global route and corridor overflow
# ============================================================================
D6_GROUTE_IN := $(D6_BUILD)/5_place.odb $(D6_SDC) $(D6_COMMON) flow/pra_top/groute.tcl

$(D6_BUILD)/6_groute.stamp: $(D6_GROUTE_IN) FORCE
	$(call stamp,$(D6_GROUTE_IN))

$(D6_BUILD)/6_groute.odb: $(D6_BUILD)/6_groute.stamp
	@echo "trial global route: $(D6)"
	@$(call d6_layout,flow/pra_top/groute.tcl,$(D6_BUILD)/logs/6_groute.log)
	@head -n 3 $(D6_BUILD)/reports/6_groute.timing.rpt | sed 's/^/  /'

six-bank-groute: $(D6_BUILD)/6_groute.odb

six-bank-corridors: $(D6_BUILD)/6_groute.odb
	@python3 scripts/corridor_overflow.py --def $(D6_BUILD)/6_groute.def --lef $(BANK_LEF) \
	    --congestion $(D6_BUILD)/reports/6_groute.congestion.rpt

# ============================================================================
# Clock tree, global and detailed route
# ============================================================================
# The released top's stages, each timed at SS and FF and ending with the
# clock arrivals at the bank pins, the spine and the port registers.
D6_CTS_IN   := $(D6_BUILD)/5_place.odb $(D6_SDC) $(D6_COMMON) $(TOP_CLOCK) flow/pra_top/clock_tree.tcl
D6_GRT_IN   := $(D6_BUILD)/6_cts.odb $(D6_SDC) $(D6_COMMON) $(TOP_CLOCK) flow/pra_top/global_route.tcl
D6_ROUTE_IN := $(D6_BUILD)/7_global_route.odb $(D6_SDC) $(D6_COMMON) $(TOP_CLOCK) flow/pra_top/route.tcl

$(D6_BUILD)/6_cts.stamp: $(D6_CTS_IN) FORCE
	$(call stamp,$(D6_CTS_IN))

$(D6_BUILD)/6_cts.odb: $(D6_BUILD)/6_cts.stamp
	@echo "clock tree: $(D6)"
	@$(call d6_layout,flow/pra_top/clock_tree.tcl,$(D6_BUILD)/logs/6_cts.log)
	@grep -h 'CTS-0901\|^clock tree: .*spine\|^clock tree: shift' $(D6_BUILD)/logs/6_cts.log | sed 's/^/  /'
	@head -n 5 $(D6_BUILD)/reports/6_cts.timing.rpt | sed 's/^/  /'

$(D6_BUILD)/7_global_route.stamp: $(D6_GRT_IN) FORCE
	$(call stamp,$(D6_GRT_IN))

$(D6_BUILD)/7_global_route.odb: $(D6_BUILD)/7_global_route.stamp
	@echo "global route: $(D6)"
	@$(call d6_layout,flow/pra_top/global_route.tcl,$(D6_BUILD)/logs/7_global_route.log)
	@grep -h 'GRT-9010\|GRT-9011' $(D6_BUILD)/logs/7_global_route.log | sed 's/^/  /'
	@head -n 5 $(D6_BUILD)/reports/7_global_route.timing.rpt | sed 's/^/  /'

$(D6_BUILD)/8_route.stamp: $(D6_ROUTE_IN) FORCE
	$(call stamp,$(D6_ROUTE_IN))

$(D6_BUILD)/8_route.odb $(D6_BUILD)/8_route.def $(D6_BUILD)/8_route.spef &: $(D6_BUILD)/8_route.stamp
	@echo "detailed route and fill: $(D6)"
	@$(call d6_layout,flow/pra_top/route.tcl,$(D6_BUILD)/logs/8_route.log)
	@grep -h 'DRT-0199' $(D6_BUILD)/logs/8_route.log | tail -n 1 | sed 's/^/  /'
	@head -n 5 $(D6_BUILD)/reports/8_route.timing.rpt | sed 's/^/  /'

six-bank-cts: $(D6_BUILD)/6_cts.odb
six-bank-route: $(D6_BUILD)/8_route.odb

# ============================================================================
# ECO on the routed layout
# ============================================================================
# The released top's ECO stage: both modes timed at SS and FF before and
# after, the repair of what is left, and the change list
# eco/pra_top_6bank.changes if there is one.
D6_FINAL  := 9_eco
D6_ECO_IN := $(D6_BUILD)/8_route.odb $(D6_BUILD)/8_route.spef $(D6_SDC) $(D6_COMMON) $(TOP_CLOCK) \
             flow/pra_top/eco.tcl flow/lib/eco.tcl flow/lib/eco_modes.tcl $(wildcard eco/$(D6).changes)

$(D6_BUILD)/9_eco.stamp: $(D6_ECO_IN) FORCE
	$(call stamp,$(D6_ECO_IN))

$(D6_BUILD)/9_eco.odb $(D6_BUILD)/9_eco.def $(D6_BUILD)/9_eco.spef &: $(D6_BUILD)/9_eco.stamp
	@echo "ECO: $(D6)"
	@rm -f $(D6_BUILD)/reports/9_eco.modes.rpt
	@$(call eco_modes,$(D6),$(D6_BUILD),8_route)
	@$(call d6_layout,flow/pra_top/eco.tcl,$(D6_BUILD)/logs/9_eco.log)
	@$(call eco_modes,$(D6),$(D6_BUILD),9_eco)
	@grep -h '^eco:' $(D6_BUILD)/logs/9_eco.log | sed 's/^/  /'
	@sed 's/^/  /' $(D6_BUILD)/reports/9_eco.figures.rpt $(D6_BUILD)/reports/9_eco.modes.rpt

six-bank-eco: $(D6_BUILD)/9_eco.odb

# ============================================================================
# GDS and picture
# ============================================================================
# The six banks are streamed from the released bank's GDS.
D6_GDS    := $(D6_BUILD)/$(D6).gds
D6_GDS_IN := $(D6_BUILD)/$(D6_FINAL).def $(BANK_VIEWS)/pra_bank.gds flow/pra_top/gds.py flow/lib/kit_files.tcl \
             flow/lib/platform.tcl

$(D6_BUILD)/gds.stamp: $(D6_GDS_IN) FORCE
	$(call stamp,$(D6_GDS_IN))

$(D6_GDS): $(D6_BUILD)/gds.stamp
	@echo "GDS: $(D6) from $(D6_FINAL)"
	@klayout -zz -r flow/pra_top/gds.py -rd top=$(D6) -rd def_file=$(D6_BUILD)/$(D6_FINAL).def \
	    -rd lyt="$$(tclsh flow/lib/kit_files.tcl lyt)" \
	    -rd lefs="$$(tclsh flow/lib/kit_files.tcl lefs) $(BANK_LEF)" \
	    -rd cells="$$(tclsh flow/lib/kit_files.tcl cell_gds)" -rd blocks=$(BANK_VIEWS)/pra_bank.gds \
	    -rd black_boxes="$$(tclsh flow/lib/kit_files.tcl black_boxes)" -rd out_file=$(@:.gds=.new.gds) \
	    > $(D6_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(D6_BUILD)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@grep '^gds:' $(D6_BUILD)/logs/gds.log | sed 's/^/  /'
	@BUILD=$(D6_BUILD) STAGE=$(D6_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pra_top/picture.tcl \
	    > $(D6_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(D6_BUILD)/logs/picture.log; exit 1; }
	@echo "  picture: $(D6_BUILD)/final.png"

six-bank-gds: $(D6_GDS)

# ---- early sign-off on the synthesized netlist ------------------------------------------------
six-bank-early: $(D6_BUILD)/1_synth.v
	signoff run signoff/$(D6).toml --early $(D6_BUILD)/1_synth.v

# ============================================================================
# Whole sign-off and continuous integration
# ============================================================================
# The bank is the released one, so its own whole run (signoff-bank) covers
# the six copies; the sign-off command's levels check reads it.
.PHONY: signoff-six-bank ci-six-bank-function

signoff-six-bank: $(D6_BUILD)/1_synth.v $(D6_BUILD)/$(D6_FINAL).def $(D6_GDS)
	signoff run signoff/$(D6).toml -j 8 $(SIGNOFF_ARGS)

# CI takes the lock, design and bench checks; mutants and coverage of the
# derivative run in make signoff only, to keep CI near 20 minutes.
ci-six-bank-function: six-bank-source
	signoff run signoff/$(D6).toml -j $(SIGNOFF_CI_ECO_JOBS) --only lock,design,bench --out build/signoff/ci_six_bank

# ---- the derivative's chain of make signoff -------------------------------------------------
# After the 1,000 MHz grade's chain, beside the released one: the whole
# sign-off run, then the project's scripts, each with its bad input.
.PHONY: six-bank-signoff-chain

six-bank-signoff-chain:
	$(MAKE) -j1 signoff-six-bank SIGNOFF_ARGS="$(SIGNOFF_WHOLE)" || echo $(D6) >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 six-bank-check-floorplan six-bank-check-floorplan-bad six-bank-check-top six-bank-check-top-bad \
	    six-bank-scan-flush six-bank-scan-flush-bad six-bank-reset-xcheck six-bank-reset-xcheck-bad
	$(MAKE) -j1 six-bank-bench six-bank-bank-monitor six-bank-faults
	$(MAKE) -j1 six-bank-flat-timing six-bank-flat-timing-bad six-bank-clock-table six-bank-clock-table-bad
	$(MAKE) -j1 six-bank-flat-timing-capture six-bank-flat-timing-capture-bad six-bank-clock-table-capture \
	    six-bank-clock-table-capture-bad

# ---- testbench and own checks ---------------------------------------------------------------
include $(D6_DIR)/bench.mk
include $(D6_DIR)/checks.mk
