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

# ---- speed grade -------------------------------------------------------------------
# GRADE=1000 builds and checks the 1,000 MHz grade (flow/grade/1000.mk) in
# folders of its own; without it every target is the released 937.5 MHz
# design's.
GRADE       ?=
GRADE_FILES := $(if $(GRADE),flow/grade/$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_FILES)
endif

.PHONY: all signoff check-top ci ci-parts ci-bank-function ci-top-function ci-counter-clear ci-grade-function \
        early-bank-grade early-top-grade model ci-flow synth-bank floorplan-bank place-bank equivalence-bank early-bank views-bank \
        cts-bank route-bank eco-bank eco-bad gds-bank signoff-bank check-bank check-bank-bad \
        check-floorplan-bank check-floorplan-bad clean-bank \
        scan-flush-bank scan-flush-bad scan-flush-top scan-flush-top-bad FORCE
.DELETE_ON_ERROR:

all: place-bank

# ============================================================================
# Content stamps
# ============================================================================
# $(call stamp,FILES): the stamp target's recipe. The released and grade
# chains of `make signoff` may weigh one stamp at the same time, so each
# writes a file of its own and replaces the stamp in one rename.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(1) > $$new || { rm -f $$new; exit 1; }; \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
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

# ---- clock tree, global and detailed route ---------------------------------------------
# Each stage is timed at the slow and fast corners; the route stage ends
# with fill, the saved layout and its extracted parasitics.
BANK_FINAL   := 9_eco
BANK_CTS_IN  := $(BANK_BUILD)/5_place.odb $(BANK_SDC) $(BANK_SETUP) flow/lib/checks.tcl $(FLOW_COMMON)
BANK_GRT_IN  := $(BANK_BUILD)/6_cts.odb $(BANK_SDC) $(BANK_SETUP) flow/lib/global_route.tcl \
                flow/lib/checks.tcl $(FLOW_COMMON)
BANK_ROUTE_IN := $(BANK_BUILD)/7_global_route.odb $(BANK_SDC) $(BANK_SETUP) flow/lib/route.tcl \
                 flow/lib/checks.tcl $(FLOW_COMMON)

$(BANK_BUILD)/6_cts.stamp: $(BANK_CTS_IN) FORCE
	$(call stamp,$(BANK_CTS_IN))

$(BANK_BUILD)/6_cts.odb: $(BANK_BUILD)/6_cts.stamp
	@echo "clock tree: $(BANK)"
	@$(call bank_layout,flow/$(BANK)/clock_tree.tcl,$(BANK_BUILD)/logs/6_cts.log)
	@grep -h 'CTS-0901\|^clock tree:' $(BANK_BUILD)/logs/6_cts.log | sed 's/^/  /'
	@head -n 3 $(BANK_BUILD)/reports/6_cts.timing.rpt | sed 's/^/  /'

$(BANK_BUILD)/7_global_route.stamp: $(BANK_GRT_IN) FORCE
	$(call stamp,$(BANK_GRT_IN))

$(BANK_BUILD)/7_global_route.odb: $(BANK_BUILD)/7_global_route.stamp
	@echo "global route: $(BANK)"
	@$(call bank_layout,flow/lib/global_route.tcl,$(BANK_BUILD)/logs/7_global_route.log)
	@grep -h 'GRT-9010\|GRT-9011' $(BANK_BUILD)/logs/7_global_route.log | sed 's/^/  /'
	@head -n 3 $(BANK_BUILD)/reports/7_global_route.timing.rpt | sed 's/^/  /'

$(BANK_BUILD)/8_route.stamp: $(BANK_ROUTE_IN) FORCE
	$(call stamp,$(BANK_ROUTE_IN))

$(BANK_BUILD)/8_route.odb $(BANK_BUILD)/8_route.def $(BANK_BUILD)/8_route.spef &: $(BANK_BUILD)/8_route.stamp
	@echo "detailed route and fill: $(BANK)"
	@$(call bank_layout,flow/lib/route.tcl,$(BANK_BUILD)/logs/8_route.log)
	@grep -h 'DRT-0199' $(BANK_BUILD)/logs/8_route.log | tail -n 1 | sed 's/^/  /'
	@head -n 3 $(BANK_BUILD)/reports/8_route.timing.rpt | sed 's/^/  /'

cts-bank: $(BANK_BUILD)/6_cts.odb
route-bank: $(BANK_BUILD)/8_route.odb

# ---- ECO on the routed layout ----------------------------------------------------------------
# Both modes are timed at SS and FF before and after; the stage repairs
# what is left and applies the change list eco/pra_bank.changes if there
# is one, or writes the routed layout again unchanged.
BANK_ECO_IN := $(BANK_BUILD)/8_route.odb $(BANK_BUILD)/8_route.spef $(BANK_SDC) $(BANK_SETUP) \
               flow/lib/eco.tcl flow/lib/eco_modes.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
               $(wildcard eco/$(BANK).changes)

# $(call eco_modes,DESIGN,BUILD,STAGE[,ENVIRONMENT]): each mode of one stage
# into reports/9_eco.modes.rpt
eco_modes = for mode in func shift; do \
	    STAGE=$(3) MODE=$$mode $(4) $(call layout,$(1),$(2),flow/lib/eco_modes.tcl,$(2)/logs/9_eco.$(3)_$$mode.log) || exit 1; \
	done

$(BANK_BUILD)/9_eco.stamp: $(BANK_ECO_IN) FORCE
	$(call stamp,$(BANK_ECO_IN))

$(BANK_BUILD)/9_eco.odb $(BANK_BUILD)/9_eco.def $(BANK_BUILD)/9_eco.spef &: $(BANK_BUILD)/9_eco.stamp
	@echo "ECO: $(BANK)"
	@rm -f $(BANK_BUILD)/reports/9_eco.modes.rpt
	@$(call eco_modes,$(BANK),$(BANK_BUILD),8_route)
	@$(call bank_layout,flow/$(BANK)/eco.tcl,$(BANK_BUILD)/logs/9_eco.log)
	@$(call eco_modes,$(BANK),$(BANK_BUILD),9_eco)
	@grep -h '^eco:' $(BANK_BUILD)/logs/9_eco.log | sed 's/^/  /'
	@sed 's/^/  /' $(BANK_BUILD)/reports/9_eco.figures.rpt $(BANK_BUILD)/reports/9_eco.modes.rpt

eco-bank: $(BANK_BUILD)/9_eco.odb

# A change list with a line that is no change must stop the stage; it runs
# on a copy of the routed layout.
eco-bad: $(BANK_BUILD)/8_route.odb
	@rm -rf $(BANK_BUILD)/eco_bad && mkdir -p $(BANK_BUILD)/eco_bad/logs
	@cp $(BANK_BUILD)/8_route.odb $(BANK_BUILD)/8_route.spef $(BANK_BUILD)/eco_bad/
	@$(call eco_modes,$(BANK),$(BANK_BUILD)/eco_bad,8_route)
	@if ECO_CHANGES=tests/cases/eco/bad.changes \
	    $(call layout_status,$(BANK),$(BANK_BUILD)/eco_bad,flow/$(BANK)/eco.tcl,$(BANK_BUILD)/eco_bad/logs/9_eco.log); \
	then echo "the ECO stage took a bad change list"; exit 1; \
	else grep -h 'not a change' $(BANK_BUILD)/eco_bad/logs/9_eco.log | head -n 1; \
	     echo "the ECO stage refused the bad change list, as it must"; fi

# ---- GDS ------------------------------------------------------------------------------------
# Streamed from the final DEF with the kit's layer map; the SRAMs have no
# layout and stay black boxes.
BANK_GDS    := $(BANK_BUILD)/views/$(BANK).gds
BANK_GDS_IN := $(BANK_BUILD)/$(BANK_FINAL).def flow/lib/gds.py flow/lib/kit_files.tcl flow/lib/platform.tcl

$(BANK_BUILD)/gds.stamp: $(BANK_GDS_IN) FORCE
	$(call stamp,$(BANK_GDS_IN))

$(BANK_GDS): $(BANK_BUILD)/gds.stamp
	@echo "GDS: $(BANK) from $(BANK_FINAL)"
	@mkdir -p $(dir $@)
	@klayout -zz -r flow/lib/gds.py -rd top=$(BANK) -rd def_file=$(BANK_BUILD)/$(BANK_FINAL).def \
	    -rd lyt="$$(tclsh flow/lib/kit_files.tcl lyt)" -rd lefs="$$(tclsh flow/lib/kit_files.tcl lefs)" \
	    -rd cells="$$(tclsh flow/lib/kit_files.tcl cell_gds)" \
	    -rd black_boxes="$$(tclsh flow/lib/kit_files.tcl black_boxes)" -rd out_file=$(@:.gds=.new.gds) \
	    > $(BANK_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BANK_BUILD)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@grep '^gds:' $(BANK_BUILD)/logs/gds.log | sed 's/^/  /'

gds-bank: $(BANK_GDS)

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
# Written from the routed and extracted bank, one corner per session.
BANK_VIEW_STAGE := $(BANK_FINAL)
BANK_VIEWS_IN   := $(BANK_BUILD)/$(BANK_VIEW_STAGE).odb $(BANK_BUILD)/$(BANK_VIEW_STAGE).spef \
                   $(BANK_SDC) $(BANK_SETUP) flow/lib/views.tcl \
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

# ---- whole sign-off on the routed bank ---------------------------------------------------------
signoff-bank: $(BANK_BUILD)/1_synth.v $(BANK_BUILD)/$(BANK_FINAL).def $(BANK_GDS)
	signoff run signoff/$(BANK).toml -j $(PNR_THREADS) $(SIGNOFF_ARGS)

# ---- targets that sign-off does not measure ------------------------------------------------------
# Insertion and skew with the SRAM clock pins, the SLVT share and the hold
# buffer area of the routed bank; each figure is kept in runs/checks.tsv.
BANK_KIT_LEFS = $(shell tclsh flow/lib/kit_files.tcl lefs)
BANK_CHECKS   := runs/checks.tsv

check-bank: $(BANK_BUILD)/$(BANK_FINAL).odb
	@CHECK_STAGE=$(BANK_FINAL) CHECK_RECORD=$(BANK_CHECKS) \
	    $(call bank_layout_status,scripts/check_clock_tree.tcl,$(BANK_BUILD)/logs/check_clock_tree.log); \
	    status=$$?; grep '^check_clock_tree' $(BANK_BUILD)/logs/check_clock_tree.log; \
	python3 scripts/check_vt_mix.py --record $(BANK_CHECKS) $(BANK_BUILD)/$(BANK_FINAL).def \
	    $(BANK_KIT_LEFS) || status=1; \
	python3 scripts/check_hold_buffers.py --record $(BANK_CHECKS) $(BANK_BUILD)/$(BANK_FINAL).def \
	    $(BANK_KIT_LEFS) || status=1; \
	exit $$status

# Each check must fail on its bad input: an SRAM clocked off the tree, a
# block that is mostly SLVT, and one whose hold buffers take a quarter of
# its area.
check-bank-bad: $(BANK_BUILD)/$(BANK_FINAL).odb
	@STAGE=$(BANK_FINAL) $(call bank_layout,tests/cases/bad_clock_tree.tcl,$(BANK_BUILD)/logs/bad_clock_tree.log)
	@status=0; \
	if CHECK_STAGE=bad/$(BANK_FINAL) \
	    $(call bank_layout_status,scripts/check_clock_tree.tcl,$(BANK_BUILD)/logs/check_clock_tree_bad.log); \
	then echo "check_clock_tree passed a bad clock tree"; status=1; \
	else grep '^check_clock_tree: FAIL' $(BANK_BUILD)/logs/check_clock_tree_bad.log; fi; \
	if python3 scripts/check_vt_mix.py tests/cases/vt_mix/slvt_heavy.def $(BANK_KIT_LEFS); \
	then echo "check_vt_mix passed a bad Vt mix"; status=1; fi; \
	if python3 scripts/check_hold_buffers.py tests/cases/hold_buffers/hold_heavy.def $(BANK_KIT_LEFS); \
	then echo "check_hold_buffers passed a bad hold buffer share"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "every check failed on its bad input, as it must"; fi; \
	exit $$status

# ---- housekeeping ----------------------------------------------------------------------------
clean-bank:
	rm -rf $(BANK_BUILD)

# ============================================================================
# pra_top
# ============================================================================
-include flow/pra_top/top.mk
-include flow/pra_top/capture.mk
-include flow/handoff/handoff.mk

# ============================================================================
# Reset and scan simulations
# ============================================================================
.PHONY: reset-xcheck reset-xcheck-bad bank-monitor bank-monitor-bad scan-flush-bank scan-flush-bad

# ---- no unknown control output after reset, slice top and bank RTL --------------------------
XCHECK_BUILD := build/xcheck
XCHECK_RTL   := $(wildcard rtl/*.v)
# the clock muxes are kit cells in the RTL, so their models come from the kit
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XCHECK_BENCH := $(XCHECK_CELLS) tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v tests/reset_xcheck_tb.sv
XCHECK_FAULT := tests/cases/reset_xcheck/pra_bank_clear.v

reset-xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@$(call simulate,$(XCHECK_RTL) $(XCHECK_BENCH),reset_xcheck_tb,$(XCHECK_BUILD)/reset_xcheck.log); \
	    status=$$?; grep 'reset_xcheck:' $(XCHECK_BUILD)/reset_xcheck.log || tail -n 20 $(XCHECK_BUILD)/reset_xcheck.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^reset_xcheck: PASS' $(XCHECK_BUILD)/reset_xcheck.log; \
	    then echo "reset check failed, see $(XCHECK_BUILD)/reset_xcheck.log"; exit 1; fi

# The clear sequencer with its reset removed must fail the check.
reset-xcheck-bad:
	@mkdir -p $(XCHECK_BUILD)
	@$(call simulate,$(filter-out rtl/$(notdir $(XCHECK_FAULT)),$(XCHECK_RTL)) $(XCHECK_FAULT) $(XCHECK_BENCH),reset_xcheck_tb,$(XCHECK_BUILD)/reset_xcheck_bad.log); \
	    status=$$?; grep 'reset_xcheck:' $(XCHECK_BUILD)/reset_xcheck_bad.log || tail -n 20 $(XCHECK_BUILD)/reset_xcheck_bad.log; \
	    if [ $$status -ne 0 ] && grep -q 'reset_xcheck: FAIL' $(XCHECK_BUILD)/reset_xcheck_bad.log; \
	    then echo "reset check failed on the planted fault, as it must"; \
	    else echo "reset check passed a planted fault"; exit 1; fi

# ---- bank port monitor ------------------------------------------------------------------------
# Every run of the slice's bench with the monitor of tests/bank_port_monitor.sv
# bound into each bank copy. It lies outside the bench, which may not reach
# inside the design, so this simulation of its own carries it.
MONITOR_BUILD := build/bank_monitor
MONITOR_RUNS   = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/pra_top.json'))['bench']['plusargs']))")
MONITOR_BENCH := $(XCHECK_CELLS) tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v \
                 model/pra_ref_pkg.sv tb/pra_top_tb.sv tests/bank_port_monitor.sv
MONITOR_FAULT := tests/cases/bank_monitor/idle_ignores_staged.patch

# $(call bank_monitor,RTL_FILES,FOLDER,RUNS): one shell command; fails if a run does
monitor_runs = mkdir -p $(2) && status=0 && for run in $(3); do \
	    name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); plusargs=$$(echo "$$run" | tr ',' ' '); \
	    $(call simulate,$(1) $(MONITOR_BENCH) $$plusargs +period_ns=1.06667,pra_top_tb,$(2)/$$name.log); \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$name.log && ! grep -q 'BENCH FAIL' $(2)/$$name.log; \
	    then echo "bank_monitor: pass $$plusargs"; else echo "bank_monitor: FAIL $$plusargs"; status=1; fi; \
	done; exit $$status

bank-monitor:
	@$(call monitor_runs,$(XCHECK_RTL),$(MONITOR_BUILD),$(MONITOR_RUNS))

# The bank RTL with its idle flag blind to staged records must fail.
bank-monitor-bad:
	@rm -rf $(MONITOR_BUILD)/bad && mkdir -p $(MONITOR_BUILD)/bad && cp -r rtl $(MONITOR_BUILD)/bad/
	@patch -s -p1 -d $(MONITOR_BUILD)/bad < $(MONITOR_FAULT)
	@if ( $(call monitor_runs,$(wildcard $(MONITOR_BUILD)/bad/rtl/*.v),$(MONITOR_BUILD)/bad,+test=directed) ); \
	then echo "bank_monitor passed an idle flag blind to staged records"; exit 1; \
	else grep -h 'BENCH FAIL' $(MONITOR_BUILD)/bad/*.log | head -n 1; \
	     echo "bank_monitor failed on the planted fault, as it must"; fi

include tests/write_buffer.mk

# ---- scan shift through every chain of a stitched netlist -------------------------------------
# dff.v repeats three of the sequential cell models for another simulator,
# so it is left out.
SCAN_BUILD        := build/scanflush$(GRADE_SUFFIX)
SCAN_CELL_MODELS  := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_BENCH        := tests/models/fakeram_256x128.v tests/scan_flush_tb.sv
SCAN_BANK_STAGE   := 5_place
SCAN_BANK_NETLIST := $(SCAN_BUILD)/$(BANK)/$(SCAN_BANK_STAGE).v
SCAN_BANK_CHAINS  := $(BANK_BUILD)/logs/4_global_place.log

# $(call scan_flush,DESIGN,NETLIST,STITCH_LOG,CHAINS,FOLDER): one shell
# command, whose status is that of the simulation
scan_flush = mkdir -p $(5) && rm -f $(5)/scan_flush.log && python3 scripts/scan_chains.py --netlist $(2) --report $(3) --chains $(4) \
	--netlist-out $(5)/netlist.v --args-out $(5)/chains.args \
	&& $(call simulate_netlist,$(SCAN_CELL_MODELS) $(SCAN_BENCH) $(5)/netlist.v,scan_flush_tb,$(5)/scan_flush.log,$(5)/chains.args,DESIGN=\"$(1)\")

# Written from the stage's database, so that any later stage can be flushed.
$(SCAN_BANK_NETLIST): $(BANK_BUILD)/$(SCAN_BANK_STAGE).odb
	@mkdir -p $(dir $@)
	@STAGE=$(SCAN_BANK_STAGE) NETLIST_OUT=$@ \
	    $(call bank_layout,scripts/write_netlist.tcl,$(SCAN_BUILD)/$(BANK)/write_netlist.log)

scan-flush-bank: $(SCAN_BANK_NETLIST)
	@$(call scan_flush,$(BANK),$(SCAN_BANK_NETLIST),$(SCAN_BANK_CHAINS),4,$(SCAN_BUILD)/$(BANK)); \
	    status=$$?; grep 'scan_flush:' $(SCAN_BUILD)/$(BANK)/scan_flush.log || tail -n 20 $(SCAN_BUILD)/$(BANK)/scan_flush.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_flush: PASS' $(SCAN_BUILD)/$(BANK)/scan_flush.log; \
	    then echo "scan flush of $(BANK) failed, see $(SCAN_BUILD)/$(BANK)/scan_flush.log"; exit 1; fi

# The bank netlist with chains 0 and 1 crossed halfway must fail the flush.
scan-flush-bad: $(SCAN_BANK_NETLIST)
	@mkdir -p $(SCAN_BUILD)/bad
	@python3 tests/cases/scan_flush/cross_chains.py $(SCAN_BANK_NETLIST) $(SCAN_BUILD)/bad/crossed.v
	@$(call scan_flush,$(BANK),$(SCAN_BUILD)/bad/crossed.v,$(SCAN_BANK_CHAINS),4,$(SCAN_BUILD)/bad); \
	    status=$$?; grep 'scan_flush:' $(SCAN_BUILD)/bad/scan_flush.log || tail -n 20 $(SCAN_BUILD)/bad/scan_flush.log; \
	    if [ $$status -ne 0 ] && grep -q 'scan_flush: FAIL' $(SCAN_BUILD)/bad/scan_flush.log; \
	    then echo "scan flush failed on the crossed chains, as it must"; \
	    else echo "scan flush passed crossed chains"; exit 1; fi

# ---- scan shift through the routed top and its banks ------------------------------------------
# Chains 0 to 3 run through chain 0 to 3 of every bank copy, so the routed
# bank's netlist stands in for each copy, with its stitch report.
SCAN_TOP_STAGE        := $(TOP_FINAL)
SCAN_TOP_NETLIST      := $(SCAN_BUILD)/$(TOP)/$(SCAN_TOP_STAGE).v
SCAN_TOP_CHAINS       := $(TOP_BUILD)/logs/4_global_place.log
SCAN_BANK_FINAL       := $(SCAN_BUILD)/$(BANK)/$(BANK_FINAL).v
SCAN_TOP_BANK_COPIES   = $(shell sed -n 's/^ *parameter *NUM_BANKS *= *\([0-9]*\).*/\1/p' rtl/pra_top.v)

$(SCAN_BANK_FINAL): $(BANK_BUILD)/$(BANK_FINAL).odb
	@mkdir -p $(dir $@)
	@STAGE=$(BANK_FINAL) NETLIST_OUT=$@ \
	    $(call bank_layout,scripts/write_netlist.tcl,$(SCAN_BUILD)/$(BANK)/write_final_netlist.log)

$(SCAN_TOP_NETLIST): $(TOP_BUILD)/$(SCAN_TOP_STAGE).odb
	@mkdir -p $(dir $@)
	@STAGE=$(SCAN_TOP_STAGE) NETLIST_OUT=$@ \
	    $(call top_layout,scripts/write_netlist.tcl,$(SCAN_BUILD)/$(TOP)/write_netlist.log)

# $(call scan_flush_top,TOP_NETLIST,FOLDER)
scan_flush_top = mkdir -p $(2) && rm -f $(2)/scan_flush.log && python3 scripts/scan_chains.py --netlist $(1) \
	--report $(SCAN_TOP_CHAINS) --chains 6 --block $(SCAN_BANK_FINAL) $(SCAN_BANK_CHAINS) 4 $(SCAN_TOP_BANK_COPIES) \
	--netlist-out $(2)/netlist.v --args-out $(2)/chains.args \
	&& $(call simulate_netlist,$(SCAN_CELL_MODELS) $(SCAN_BENCH) $(2)/netlist.v,scan_flush_tb,$(2)/scan_flush.log,$(2)/chains.args,DESIGN=\"$(TOP)\")

scan-flush-top: $(SCAN_TOP_NETLIST) $(SCAN_BANK_FINAL)
	@$(call scan_flush_top,$(SCAN_TOP_NETLIST),$(SCAN_BUILD)/$(TOP)); \
	    status=$$?; grep 'scan_flush:' $(SCAN_BUILD)/$(TOP)/scan_flush.log || tail -n 20 $(SCAN_BUILD)/$(TOP)/scan_flush.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_flush: PASS' $(SCAN_BUILD)/$(TOP)/scan_flush.log; \
	    then echo "scan flush of $(TOP) failed, see $(SCAN_BUILD)/$(TOP)/scan_flush.log"; exit 1; fi

# The top netlist with the spine's chains 4 and 5 crossed halfway must fail.
scan-flush-top-bad: $(SCAN_TOP_NETLIST) $(SCAN_BANK_FINAL)
	@mkdir -p $(SCAN_BUILD)/top_bad
	@python3 tests/cases/scan_flush/cross_chains.py $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/top_bad/crossed.v 4 5
	@$(call scan_flush_top,$(SCAN_BUILD)/top_bad/crossed.v,$(SCAN_BUILD)/top_bad); \
	    status=$$?; grep 'scan_flush:' $(SCAN_BUILD)/top_bad/scan_flush.log || tail -n 20 $(SCAN_BUILD)/top_bad/scan_flush.log; \
	    if [ $$status -ne 0 ] && grep -q 'scan_flush: FAIL' $(SCAN_BUILD)/top_bad/scan_flush.log; \
	    then echo "scan flush of $(TOP) failed on the crossed chains, as it must"; \
	    else echo "scan flush of $(TOP) passed crossed chains"; exit 1; fi

# ============================================================================
# Continuous integration
# ============================================================================
# The bank flow through placement, which stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply;
# then, side by side, the floorplan check and its planted faults, the
# placed netlist against the RTL, and the early sign-off.
ci-flow:
	$(MAKE) place-bank
	$(MAKE) -j4 -O check-floorplan-bank check-floorplan-bad equivalence-bank early-bank early-bank-grade

# ---- the test command of the README ---------------------------------------------------------
# Sign-off's function checks on both levels (the bank is tested where it
# stands, by the top's testbench), the top's planted faults, the lock,
# design and bench checks of the release 1.1 ECO on its patched sources,
# the bank flow with its checks, and the early sign-off of the top on its
# netlist, all side by side. The two mutant runs are the longest parts;
# their jobs are split by the work each had in ci_1 (bank 6,040 and top
# 7,640 job-seconds), and the ECO's bench takes two.
SIGNOFF_CI_CHECKS    ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_BANK_JOBS ?= 6
SIGNOFF_CI_TOP_JOBS  ?= 8
SIGNOFF_CI_ECO_JOBS  ?= 2

ci-bank-function:
	signoff run signoff/pra_bank.toml -j $(SIGNOFF_CI_BANK_JOBS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_bank

ci-top-function:
	signoff run signoff/pra_top.toml -j $(SIGNOFF_CI_TOP_JOBS) --only $(SIGNOFF_CI_CHECKS),faults --out build/signoff/ci_top

ci-counter-clear: counter-clear-source
	signoff run signoff/pra_top_counter_clear.toml -j $(SIGNOFF_CI_ECO_JOBS) --only lock,design,bench \
	    --out build/signoff/ci_counter_clear

# The 1,000 MHz grade: the lock and design checks of both levels, and the
# top's bench at the grade's period once the ECO's bench has run. Its bank
# is release 1.1's layout, so the early sign-off of each level reads
# release 1.1's placed bank and patched top netlist.
ci-grade-function: ci-counter-clear
	signoff run signoff/pra_bank_1000.toml --only lock,design --out build/signoff/ci_bank_1000
	signoff run signoff/pra_top_1000.toml -j $(SIGNOFF_CI_ECO_JOBS) --only lock,design,bench \
	    --out build/signoff/ci_top_1000

early-bank-grade: $(BANK_BUILD)/5_place.odb
	signoff run signoff/$(BANK)_1000.toml --early $(BANK_BUILD)/5_place.def

early-top-grade: counter-clear-synth
	signoff run signoff/$(TOP)_1000.toml --early build/counter_clear/synth/1_synth.v

ci-parts: ci-bank-function ci-top-function ci-counter-clear ci-flow early-top bank-monitor ci-grade-function \
          write-buffer-test write-buffer-test-bad release-port-test release-port-test-bad \
          early-top-grade ci-six-bank-function six-bank-early

ci:
	@start=$$(date +%s); $(MAKE) -j5 -O ci-parts; status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s on $$(nproc) cores, exit $$status"; exit $$status

# ---- own checks of the routed top --------------------------------------------------------------
# The SLVT share and the hold-buffer area of the top's own cells, with the
# bank's abstract for its blocks; each figure is kept in runs/checks.tsv.
# $(call check_top,DESIGN,DEF): both checks of one top layout
check_top = python3 scripts/check_vt_mix.py --design $(1) --record $(BANK_CHECKS) $(2) $(BANK_KIT_LEFS) $(BANK_LEF) \
	&& python3 scripts/check_hold_buffers.py --design $(1) --record $(BANK_CHECKS) $(2) $(BANK_KIT_LEFS) $(BANK_LEF)

check-top: $(TOP_BUILD)/$(TOP_FINAL).def
	@$(call check_top,$(TOP)$(GRADE_SUFFIX),$<)

# ---- whole sign-off, outside CI ---------------------------------------------------------------
# Every level from its RTL to GDS, the sign-off command on each, and the
# project's own scripts for the targets that the command does not measure.
# A failed sign-off run of one level is noted and the rest goes on, so that
# every figure is made; the target then fails. Each whole run writes its
# figures to runs/signoff.csv, which later runs are held to.
# RELEASE=1 holds every run to the release bars, with the release-only
# faults planted. A release compares its figures with the record, so it
# writes none. The release 1.1 ECO follows the released levels: its stage
# starts from the top just built, and its sign-off, flat timing and scan
# flush run as for the top. The 1,000 MHz grade starts from release 1.1's
# layouts; once every layout is built, the released chain and the grade's
# chain run side by side, each one step at a time.
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_ARGS   ?=
SIGNOFF_WHOLE  := $(if $(RELEASE),--release,--record)

.PHONY: signoff-released signoff-grade

signoff:
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)
	$(MAKE) gds-bank views-bank
	$(MAKE) gds-top
	$(MAKE) counter-clear-gds
	$(MAKE) GRADE=1000 grade-gds-bank grade-gds-top
	$(MAKE) six-bank-gds
	$(MAKE) -j2 signoff-released signoff-grade
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: the run of $$(paste -sd ' ' $(SIGNOFF_FAILED)) failed"; exit 1; fi

signoff-released:
	$(MAKE) -j1 signoff-bank SIGNOFF_ARGS="$(SIGNOFF_WHOLE)" || echo $(BANK) >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 check-floorplan-bank check-bank eco-bad scan-flush-bank reset-xcheck bank-monitor bank-monitor-bad \
	    write-buffer-test write-buffer-test-bad release-port-test release-port-test-bad
	$(MAKE) -j1 signoff-top SIGNOFF_ARGS="$(SIGNOFF_WHOLE)" || echo $(TOP) >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 corridors-top check-top scan-flush-top flat-timing clock-table clock-table-bad
	$(MAKE) -j1 flat-timing-capture bank-timing-capture flat-timing-capture-bad clock-table-capture clock-table-capture-bad
	$(MAKE) -j1 signoff-counter-clear SIGNOFF_ARGS="$(SIGNOFF_WHOLE)" || echo $(TOP)_counter_clear >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 counter-clear-check-top counter-clear-scan-flush counter-clear-flat-timing counter-clear-clock-table \
	    counter-clear-flat-timing-capture

signoff-grade:
	$(MAKE) -j1 GRADE=1000 grade-signoff-chain
	$(MAKE) -j1 six-bank-signoff-chain

# ---- random run sweep, outside CI --------------------------------------------------------------
# The bench's random run over seeds and clk periods that the design files
# do not list, on release 1.0's RTL with the bench as it stands and on the
# counter clear's patched RTL with the patched bench (scripts/bench_sweep.sh).
# SWEEP_REV takes the bench and model of another commit, for example a
# released one. Fails if any run fails.
SWEEP_REV     ?= worktree
SWEEP_LABEL   ?= $(SWEEP_REV)
SWEEP_SEEDS   ?= 1-80
SWEEP_PERIODS ?= 1.06667 1.0
SWEEP_JOBS    ?= 8

.PHONY: bench-sweep
bench-sweep:
	scripts/bench_sweep.sh build/sweep/$(SWEEP_LABEL) $(SWEEP_REV) $(SWEEP_SEEDS) "$(SWEEP_PERIODS)" $(SWEEP_JOBS)

# ---- protocol models, outside CI ---------------------------------------------------------------
# Needs the Debian package rumur.
model:
	$(MAKE) -C model

# ============================================================================
# Release 1.1 functional ECO
# ============================================================================
# A speed grade starts from this ECO's layout, built without GRADE.
ifeq ($(GRADE),)
-include flow/pra_top/counter_clear.mk
endif

# ============================================================================
# Six-bank derivative
# ============================================================================
ifeq ($(GRADE),)
include derivative/six_bank/six_bank.mk
include tests/release_port.mk
endif

# ============================================================================
# Speed grade
# ============================================================================
ifneq ($(GRADE),)
include flow/grade/grade.mk
endif
