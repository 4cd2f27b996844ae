# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their checks
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/pra_top/top.mk, with or without GRADE.
# Everything is made from the final stage of each level and from the
# sign-off runs' parasitics; no layout stage is run here.

.PHONY: handoff handoff-check handoff-bad handoff-scan-enable

# ---- release and the layouts it hands off ---------------------------------------------------
# Release 1.1: the released bank as it is, and the top with the counter
# clear ECO (flow/pra_top/counter_clear.mk) on its released layout.
# Release 1.2 is the speed grade: its bank and top after the grade's timing
# ECO (flow/grade/grade.mk), in a folder beside release 1.1's. The cells
# keep their names, so the files do too.
ifeq ($(GRADE),)
HANDOFF_RELEASE     := 1.1
HANDOFF             := build/handoff
HANDOFF_WORK        := build/handoff_work
HANDOFF_BAD         := build/handoff_bad
HANDOFF_BANK_BUILD  := $(BANK_BUILD)
HANDOFF_BANK_STAGE  := $(BANK_FINAL)
HANDOFF_BANK_DESIGN := $(BANK)
HANDOFF_TOP_BUILD   := build/counter_clear/$(TOP)
HANDOFF_TOP_STAGE   := 10_eco
HANDOFF_TOP_GDS     := $(HANDOFF_TOP_BUILD)/$(TOP).gds
HANDOFF_TOP_SIGNOFF := build/signoff/$(TOP)_counter_clear
HANDOFF_TOP_DESIGN  := $(TOP)_counter_clear
HANDOFF_PICTURE     := doc/$(BANK)_layout.png
else
# The release's name holds spaces, so it is quoted for the manifest's
# command. Release 1.1's picture in doc/ stays as it is.
HANDOFF_RELEASE     := '1.2, $(GRADE_NAME) grade'
HANDOFF             := build/handoff/grade_$(GRADE)
HANDOFF_WORK        := build/handoff_work$(GRADE_SUFFIX)
HANDOFF_BAD         := build/handoff_bad$(GRADE_SUFFIX)
HANDOFF_BANK_BUILD  := build/$(BANK)$(GRADE_SUFFIX)
HANDOFF_BANK_STAGE  := $(GRADE_BANK_STAGE)
HANDOFF_BANK_DESIGN := $(BANK)$(GRADE_SUFFIX)
HANDOFF_TOP_BUILD   := $(TOP_BUILD)
HANDOFF_TOP_STAGE   := $(GRADE_TOP_STAGE)
HANDOFF_TOP_GDS     := $(TOP_GDS)
HANDOFF_TOP_SIGNOFF := $(TOP_SIGNOFF)
HANDOFF_TOP_DESIGN  := $(TOP)$(GRADE_SUFFIX)
HANDOFF_PICTURE     :=
endif
HANDOFF_BANK_GDS     := $(HANDOFF_BANK_BUILD)/views/$(BANK).gds
HANDOFF_BANK_SIGNOFF := $(BANK_SIGNOFF)

# ---- layout sessions ----------------------------------------------------------------------------
# Sessions that read the constraints take the grade's period from TOP_ENV.
# It goes in front only when a grade sets it, so that release 1.1's
# commands keep their form.
handoff_layout      = $(if $(TOP_ENV),$(TOP_ENV) )$(call layout,$(1),$(2),$(3),$(4))
handoff_bank_layout = $(call handoff_layout,$(BANK),$(HANDOFF_BANK_BUILD),$(1),$(2))
handoff_top_layout  = $(call handoff_layout,$(TOP),$(HANDOFF_TOP_BUILD),$(1),$(2))

# ---- corners, modes and black boxes -----------------------------------------------------------
HANDOFF_CORNERS  := SS:slow TT:typical FF:fast
HANDOFF_TAGS     := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_BLACK     = $(shell tclsh flow/lib/kit_files.tcl black_boxes)

# A view's slack at every port group must lie within this many ps of its
# level's own timing; doc/integration_views.rst derives it.
LIBERTY_TOLERANCE_PS := 10

# The resets and the strap are bounded by set_max_delay -ignore_clock_latency,
# which no setup arc of a view can carry: the view counts the clock latency
# and reads these ports 0.3 to 0.5 ns better than the top does.
TOP_VIEW_UNMODELLED := rst_n,ring_rst_n,slice_id
TOP_VIEW_REASON     := set_max_delay -ignore_clock_latency has no Liberty arc; the chip keeps that exception

$(HANDOFF)/%: private PNR_THREADS := 4
$(HANDOFF_WORK)/%: private PNR_THREADS := 4
handoff-check handoff-bad handoff-scan-enable: private PNR_THREADS := 4

# ---- sign-off runs that cover the views -------------------------------------------------------
# The latest whole sign-off run of each level in runs/runs.csv.
latest_signoff    = $(shell awk -F, '$$4 == "$(1)" && $$5 == "sign-off (whole run)" { run = $$1 } END { print run }' runs/runs.csv)
BANK_SIGNOFF_RUN ?= $(call latest_signoff,$(HANDOFF_BANK_DESIGN))
TOP_SIGNOFF_RUN  ?= $(call latest_signoff,$(HANDOFF_TOP_DESIGN))

corner_of = $(word 2,$(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS))))

HANDOFF_BANK := $(HANDOFF)/$(BANK)
HANDOFF_TOP  := $(HANDOFF)/$(TOP)

# ============================================================================
# pra_bank
# ============================================================================
$(HANDOFF_BANK)/$(BANK).gds: $(HANDOFF_BANK_GDS)
	@mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_BANK)/$(BANK).lef: $(HANDOFF_BANK_BUILD)/views/$(BANK).lef
	@mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_BANK)/$(BANK)_%.lib: $(HANDOFF_BANK_BUILD)/views/$(BANK)_%.lib
	@mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_BANK)/$(BANK)_%.spef: $(HANDOFF_BANK_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_BANK)/$(BANK).v: $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).odb flow/handoff/netlist.tcl
	@echo "hand-off netlist: $(BANK) from $(HANDOFF_BANK_STAGE)"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_BANK_STAGE) NETLIST_OUT=$@ \
	    $(call handoff_bank_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/logs/netlist_$(BANK).log)

$(HANDOFF_BANK)/$(BANK)_%.sdc: $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).odb $(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef $(BANK_SDC) \
                               flow/handoff/sdc.tcl
	@echo "hand-off constraints: $(BANK), $*"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_BANK_STAGE) MODE=$* SPEF=$(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef SDC_OUT=$@ \
	    $(call handoff_bank_layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(BANK)_$*.log)

# ---- shift timing views ------------------------------------------------------------------------
# Written as flow/lib/views.tcl writes the functional views, from the final
# stage and its own extraction, one corner per session. The sessions run one
# after another, because each rewrites the bank's constraint log.
BANK_SHIFT_LIBS := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_BANK)/$(BANK)_shift_$(tag).lib)

$(BANK_SHIFT_LIBS) &: $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).odb $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).spef $(BANK_SDC) \
                      flow/handoff/bank_view.tcl
	@echo "hand-off timing views: $(BANK), shift"
	@mkdir -p $(HANDOFF_BANK) $(HANDOFF_WORK)/logs
	@for pair in $(HANDOFF_CORNERS); do \
	    tag=$${pair%%:*}; \
	    STAGE=$(HANDOFF_BANK_STAGE) MODE=shift CORNER=$${pair#*:} LIB_OUT=$(HANDOFF_BANK)/$(BANK)_shift_$$tag.lib \
	    $(call handoff_bank_layout,flow/handoff/bank_view.tcl,$(HANDOFF_WORK)/logs/view_$(BANK)_shift_$$tag.log) || exit 1; \
	done

HANDOFF_BANK_FILES := $(addprefix $(HANDOFF_BANK)/$(BANK),.gds .lef .v) \
                      $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_BANK)/$(BANK)_$(tag).lib $(HANDOFF_BANK)/$(BANK)_$(tag).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/$(BANK)_$(mode).sdc) \
                      $(BANK_SHIFT_LIBS)

# ============================================================================
# pra_top
# ============================================================================
# The top's GDS is already merged with the bank's own GDS.
$(HANDOFF_TOP)/$(TOP).gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb $(BANK_LEF) flow/handoff/abstract_top.tcl
	@echo "hand-off abstract: $(TOP) from $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE)"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_TOP_STAGE) LEF_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/abstract_top.tcl,$(HANDOFF_WORK)/logs/abstract_$(TOP).log)
	@grep '^abstract_top:' $(HANDOFF_WORK)/logs/abstract_$(TOP).log | sed 's/^/  /'

$(HANDOFF_TOP)/$(TOP)_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(dir $@) && cp $< $@

# The hierarchical netlist: the bank's module ahead of the top's.
$(HANDOFF_WORK)/$(TOP)_only.v: $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb flow/handoff/netlist.tcl
	@echo "hand-off netlist: $(TOP) from $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE)"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_TOP_STAGE) NETLIST_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/logs/netlist_$(TOP).log)

$(HANDOFF_TOP)/$(TOP).v: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_WORK)/$(TOP)_only.v
	@mkdir -p $(dir $@) && cat $^ > $@

$(HANDOFF_TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SDC) \
                             flow/handoff/sdc.tcl
	@echo "hand-off constraints: $(TOP), $*"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_TOP_STAGE) MODE=$* SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef SDC_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(TOP)_$*.log)

# ---- timing views ----------------------------------------------------------------------------
# Written from the functional constraints without the driving cell, one
# corner per session, with each bank copy timed on the bank's netlist and
# parasitics.
TOP_VIEW_SDC := $(HANDOFF_WORK)/view_sdc/$(TOP)_func.sdc

$(TOP_VIEW_SDC): $(TOP_SDC) scripts/view_sdc.py
	@python3 scripts/view_sdc.py constraints/$(TOP)_func.sdc $(dir $@) > /dev/null

$(HANDOFF_TOP)/$(TOP)_%.lib: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                             $(TOP_VIEW_SDC) flow/handoff/timing_model.tcl
	@echo "hand-off timing view: $(TOP), $*"
	@CORNER=$(call corner_of,$*) NETLIST=$< TOP_SPEF=$(HANDOFF_TOP)/$(TOP)_$*.spef \
	    BANK_SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef VIEW_SDC=$(TOP_VIEW_SDC) LIB_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/logs/timing_model_$*.log)

# The shift views come from the shift constraints in the same way. Their
# pattern has the shorter stem, so make takes it for pra_top_shift_*.lib.
TOP_SHIFT_SDC := $(HANDOFF_WORK)/view_sdc/shift/$(TOP)_shift.sdc

$(TOP_SHIFT_SDC): $(TOP_SDC) scripts/view_sdc.py
	@python3 scripts/view_sdc.py constraints/$(TOP)_shift.sdc $(dir $@) > /dev/null

$(HANDOFF_TOP)/$(TOP)_shift_%.lib: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                   $(TOP_SHIFT_SDC) flow/handoff/timing_model.tcl
	@echo "hand-off timing view: $(TOP), shift, $*"
	@CORNER=$(call corner_of,$*) NETLIST=$< TOP_SPEF=$(HANDOFF_TOP)/$(TOP)_$*.spef \
	    BANK_SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef VIEW_SDC=$(TOP_SHIFT_SDC) LIB_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/logs/timing_model_shift_$*.log)

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/$(TOP),.gds .lef .v) \
                     $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TOP)/$(TOP)_$(tag).lib $(HANDOFF_TOP)/$(TOP)_$(tag).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(TOP)_$(mode).sdc) \
                     $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TOP)/$(TOP)_shift_$(tag).lib)

HANDOFF_FILES := $(HANDOFF_BANK_FILES) $(HANDOFF_TOP_FILES)

# ============================================================================
# Picture of the routed bank
# ============================================================================
# Kept out of flow/pra_bank/, whose every script is an input of each bank
# stage. Only release 1.1's bank is drawn.
ifeq ($(GRADE),)
doc/$(BANK)_layout.png: $(BANK_BUILD)/$(BANK_FINAL).def flow/handoff/picture_bank.tcl
	@echo "picture: $(BANK) from $(BANK_FINAL)"
	@mkdir -p $(HANDOFF_WORK)/logs
	@DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/handoff/picture_bank.tcl \
	    > $(HANDOFF_WORK)/logs/picture_$(BANK).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/picture_$(BANK).log; exit 1; }
endif

# ============================================================================
# Checks
# ============================================================================
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
PORT_SLACK     := $(HANDOFF_WORK)/ports

# ---- port slack of each level and of its view ----------------------------------------------
# $(call port_slack,SIDE,TOP,NETLIST,VIEW_SDC,OUT,LOG) with CORNER and the
# side's files before it
port_slack = SIDE=$(1) TOP=$(2) NETLIST=$(3) VIEW_SDC=$(4) OUT=$(5) \
	$(call handoff_layout,$(TOP),$(HANDOFF_WORK),flow/handoff/port_slack.tcl,$(6))

$(HANDOFF_WORK)/$(BANK)_view.v: $(HANDOFF_BANK)/$(BANK).v scripts/view_wrapper.py
	@python3 scripts/view_wrapper.py $< $(BANK) $@ > /dev/null

$(HANDOFF_WORK)/$(TOP)_view.v: $(HANDOFF_TOP)/$(TOP).v scripts/view_wrapper.py
	@python3 scripts/view_wrapper.py $< $(TOP) $@ > /dev/null

$(PORT_SLACK)/$(BANK)_design_%.tsv: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_BANK)/$(BANK)_%.spef flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef \
	    $(call port_slack,design,$(BANK),$<,constraints/$(BANK)_func.sdc,$@,$(PORT_SLACK)/$(BANK)_design_$*.log)

$(PORT_SLACK)/$(BANK)_view_%.tsv: $(HANDOFF_WORK)/$(BANK)_view.v $(HANDOFF_BANK)/$(BANK)_%.lib flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_BANK)/$(BANK)_$*.lib \
	    $(call port_slack,view,$(BANK)_view,$<,constraints/$(BANK)_func.sdc,$@,$(PORT_SLACK)/$(BANK)_view_$*.log)

$(PORT_SLACK)/$(TOP)_design_%.tsv: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                   $(TOP_VIEW_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_TOP)/$(TOP)_$*.spef BLOCK_SPEF="$(BANK) $(HANDOFF_BANK)/$(BANK)_$*.spef" \
	    $(call port_slack,design,$(TOP),$<,$(TOP_VIEW_SDC),$@,$(PORT_SLACK)/$(TOP)_design_$*.log)

$(PORT_SLACK)/$(TOP)_view_%.tsv: $(HANDOFF_WORK)/$(TOP)_view.v $(HANDOFF_TOP)/$(TOP)_%.lib $(TOP_VIEW_SDC) \
                                 flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_TOP)/$(TOP)_$*.lib \
	    $(call port_slack,view,$(TOP)_view,$<,$(TOP_VIEW_SDC),$@,$(PORT_SLACK)/$(TOP)_view_$*.log)

# ---- shift and capture ------------------------------------------------------------------------
# Both modes time the shift views. Capture differs from shift only in the
# scan enable, which is constant in both and read by no arc of a view, so no
# capture view is written; doc/integration_views.rst gives the reason.
SHIFT_VIEW_MODES := shift capture
BANK_CAPTURE_SDC := flow/handoff/$(BANK)_capture.sdc
TOP_CAPTURE_SDC  := $(HANDOFF_WORK)/view_sdc/capture/$(TOP)_capture.sdc

$(TOP_CAPTURE_SDC): flow/handoff/$(TOP)_capture.sdc $(TOP_SDC) scripts/view_sdc.py
	@python3 scripts/view_sdc.py $< $(dir $@) > /dev/null

$(PORT_SLACK)/shift/$(BANK)_design_%.tsv: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_BANK)/$(BANK)_%.spef $(BANK_SDC) \
                                         flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef \
	    $(call port_slack,design,$(BANK),$<,constraints/$(BANK)_shift.sdc,$@,$(basename $@).log)

$(PORT_SLACK)/shift/$(BANK)_view_%.tsv: $(HANDOFF_WORK)/$(BANK)_view.v $(HANDOFF_BANK)/$(BANK)_shift_%.lib $(BANK_SDC) \
                                       flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_BANK)/$(BANK)_shift_$*.lib \
	    $(call port_slack,view,$(BANK)_view,$<,constraints/$(BANK)_shift.sdc,$@,$(basename $@).log)

$(PORT_SLACK)/capture/$(BANK)_design_%.tsv: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_BANK)/$(BANK)_%.spef $(BANK_SDC) \
                                           $(BANK_CAPTURE_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef \
	    $(call port_slack,design,$(BANK),$<,$(BANK_CAPTURE_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/capture/$(BANK)_view_%.tsv: $(HANDOFF_WORK)/$(BANK)_view.v $(HANDOFF_BANK)/$(BANK)_shift_%.lib $(BANK_SDC) \
                                         $(BANK_CAPTURE_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_BANK)/$(BANK)_shift_$*.lib \
	    $(call port_slack,view,$(BANK)_view,$<,$(BANK_CAPTURE_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/shift/$(TOP)_design_%.tsv: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                        $(TOP_SHIFT_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_TOP)/$(TOP)_$*.spef BLOCK_SPEF="$(BANK) $(HANDOFF_BANK)/$(BANK)_$*.spef" \
	    $(call port_slack,design,$(TOP),$<,$(TOP_SHIFT_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/shift/$(TOP)_view_%.tsv: $(HANDOFF_WORK)/$(TOP)_view.v $(HANDOFF_TOP)/$(TOP)_shift_%.lib $(TOP_SHIFT_SDC) \
                                      flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_TOP)/$(TOP)_shift_$*.lib \
	    $(call port_slack,view,$(TOP)_view,$<,$(TOP_SHIFT_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/capture/$(TOP)_design_%.tsv: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                          $(TOP_CAPTURE_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_TOP)/$(TOP)_$*.spef BLOCK_SPEF="$(BANK) $(HANDOFF_BANK)/$(BANK)_$*.spef" \
	    $(call port_slack,design,$(TOP),$<,$(TOP_CAPTURE_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/capture/$(TOP)_view_%.tsv: $(HANDOFF_WORK)/$(TOP)_view.v $(HANDOFF_TOP)/$(TOP)_shift_%.lib $(TOP_CAPTURE_SDC) \
                                        flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_TOP)/$(TOP)_shift_$*.lib \
	    $(call port_slack,view,$(TOP)_view,$<,$(TOP_CAPTURE_SDC),$@,$(basename $@).log)

PORT_SLACK_FILES := $(foreach level,$(BANK) $(TOP),$(foreach side,design view,$(foreach tag,$(HANDOFF_TAGS),\
                    $(PORT_SLACK)/$(level)_$(side)_$(tag).tsv))) \
                    $(foreach mode,$(SHIFT_VIEW_MODES),$(foreach level,$(BANK) $(TOP),$(foreach side,design view,\
                    $(foreach tag,$(HANDOFF_TAGS),$(PORT_SLACK)/$(mode)/$(level)_$(side)_$(tag).tsv))))

# ---- every check once on the views ---------------------------------------------------------------
# Each check prints its own verdict line; the target fails if any fails.
# $(call netlist_check,TOP,NETLIST,LEF,BLOCK,COPIES,BLOCK_AS,VIEW_LIBS,NAME)
netlist_check = TOP=$(1) NETLIST=$(2) LEF=$(3) BLOCK=$(4) BLOCK_COPIES=$(5) BLOCK_AS=$(6) VIEW_LIBS="$(7)" \
	REPORT=$(HANDOFF_CHECKS)/$(8).link.log \
	$(call layout_status,$(1),$(HANDOFF_WORK),flow/handoff/check_netlist.tcl,$(HANDOFF_CHECKS)/$(8).log); \
	check=$$?; grep '^check_netlist' $(HANDOFF_CHECKS)/$(8).log || tail -n 5 $(HANDOFF_CHECKS)/$(8).log

handoff-check: $(HANDOFF_FILES) $(PORT_SLACK_FILES)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	python3 scripts/check_lef_def.py $(HANDOFF_BANK)/$(BANK).lef $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).def \
	    --macro $(BANK) --obstruct M1-M6 --supply M6-M6 | tail -n 20 || status=1; \
	python3 scripts/check_lef_def.py $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).def \
	    --macro $(TOP) --obstruct M1-M7 --supply M8-M9 | tail -n 20 || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_BANK)/$(BANK).gds --top $(BANK) \
	    --def $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).def --black-boxes '$(HANDOFF_BLACK)' || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_TOP)/$(TOP).gds --top $(TOP) \
	    --def $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).def --black-boxes '$(HANDOFF_BLACK)' \
	    --block $(BANK)=$(HANDOFF_BANK)/$(BANK).gds || status=1; \
	$(call netlist_check,$(BANK),$(HANDOFF_BANK)/$(BANK).v,$(HANDOFF_BANK)/$(BANK).lef,fakeram_256x128,4,view,,netlist_$(BANK)); \
	[ $$check -eq 0 ] || status=1; \
	$(call netlist_check,$(TOP),$(HANDOFF_WORK)/$(TOP)_only.v,$(HANDOFF_TOP)/$(TOP).lef,$(BANK),8,view,$(HANDOFF_BANK)/$(BANK)_SS.lib,netlist_$(TOP)_view); \
	[ $$check -eq 0 ] || status=1; \
	$(call netlist_check,$(TOP),$(HANDOFF_TOP)/$(TOP).v,$(HANDOFF_TOP)/$(TOP).lef,$(BANK),8,netlist,,netlist_$(TOP)); \
	[ $$check -eq 0 ] || status=1; \
	for tag in $(HANDOFF_TAGS); do \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$(BANK)_design_$$tag.tsv $(PORT_SLACK)/$(BANK)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(BANK)_$$tag | tail -n 20 || status=1; \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$(TOP)_design_$$tag.tsv $(PORT_SLACK)/$(TOP)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(TOP)_$$tag \
	        --not-compared $(TOP_VIEW_UNMODELLED) --reason "$(TOP_VIEW_REASON)" | tail -n 20 || status=1; \
	done; \
	for mode in $(SHIFT_VIEW_MODES); do for tag in $(HANDOFF_TAGS); do \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$$mode/$(BANK)_design_$$tag.tsv $(PORT_SLACK)/$$mode/$(BANK)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(BANK)_$${mode}_$$tag | tail -n 20 || status=1; \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$$mode/$(TOP)_design_$$tag.tsv $(PORT_SLACK)/$$mode/$(TOP)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(TOP)_$${mode}_$$tag \
	        --not-compared $(TOP_VIEW_UNMODELLED) --reason "$(TOP_VIEW_REASON)" | tail -n 20 || status=1; \
	done; done; \
	exit $$status

# ---- when scan_en may change ------------------------------------------------------------------
# No view carries scan_en, so the chip gets its window at the top's pin from
# this report, at the slow and fast corners, with the top's input driver.
handoff-scan-enable: $(HANDOFF_TOP)/$(TOP).v $(foreach tag,SS FF,$(HANDOFF_TOP)/$(TOP)_$(tag).spef $(HANDOFF_BANK)/$(BANK)_$(tag).spef) \
                     $(TOP_SDC) flow/handoff/$(TOP)_capture.sdc flow/handoff/scan_enable.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	@for pair in SS:slow FF:fast; do \
	    tag=$${pair%%:*}; \
	    CORNER=$${pair#*:} NETLIST=$< TOP_SPEF=$(HANDOFF_TOP)/$(TOP)_$$tag.spef BANK_SPEF=$(HANDOFF_BANK)/$(BANK)_$$tag.spef \
	    CAPTURE_SDC=flow/handoff/$(TOP)_capture.sdc \
	    $(call handoff_top_layout,flow/handoff/scan_enable.tcl,$(HANDOFF_WORK)/logs/scan_enable_$$tag.log) || exit 1; \
	    grep '^scan_enable:' $(HANDOFF_WORK)/logs/scan_enable_$$tag.log; \
	done

# ---- the hand-off -------------------------------------------------------------------------------
HANDOFF_ENTRIES := $(foreach file,$(HANDOFF_FILES),$(patsubst $(HANDOFF)/%,%,$(file)))
handoff_source   = $(strip \
	$(if $(filter %.gds,$(1)),$(if $(filter $(BANK)/%,$(1)),$(HANDOFF_BANK_GDS),$(HANDOFF_TOP_GDS)), \
	$(if $(filter %.spef,$(1)),$(if $(filter $(BANK)/%,$(1)),$(HANDOFF_BANK_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))/parasitics/$(lastword $(subst _, ,$(basename $(1)))).spef, \
	$(if $(filter $(BANK)/%.lef $(BANK)/%.lib,$(filter-out $(BANK)/$(BANK)_shift_%,$(1))),$(HANDOFF_BANK_BUILD)/views/$(notdir $(1)), \
	$(if $(filter $(BANK)/%,$(1)),$(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).odb,$(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb)))))

handoff: handoff-check $(HANDOFF_PICTURE)
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF) --runs runs/runs.csv --release $(HANDOFF_RELEASE) \
	    --level $(BANK)=$(BANK_SIGNOFF_RUN):$(HANDOFF_BANK_SIGNOFF)/report.json \
	    --level $(TOP)=$(TOP_SIGNOFF_RUN):$(HANDOFF_TOP_SIGNOFF)/report.json \
	    $(foreach entry,$(HANDOFF_ENTRIES),--entry $(entry)=$(call handoff_source,$(entry)))

# ============================================================================
# Each check on its bad input
# ============================================================================
# An abstract that disagrees with its DEF, a GDS with an empty, a missing and
# a changed cell, a netlist that does not link, a fast bank view with the
# slow clock-to-output, the top's functional view in place of its shift
# view, a sign-off report whose DEF has changed since, and one that failed.
handoff-bad: $(PORT_SLACK)/$(BANK)_design_FF.tsv $(HANDOFF_WORK)/$(BANK)_view.v $(HANDOFF_BANK)/$(BANK)_SS.lib \
             $(PORT_SLACK)/shift/$(TOP)_design_FF.tsv $(HANDOFF_WORK)/$(TOP)_view.v $(HANDOFF_TOP)/$(TOP)_FF.lib $(TOP_SHIFT_SDC)
	@mkdir -p $(HANDOFF_BAD)
	@status=0; \
	if python3 scripts/check_lef_def.py tests/cases/handoff/block_bad.lef tests/cases/handoff/block.def \
	    --macro block --obstruct M1-M1 --supply M8-M9; \
	then echo "check_lef_def passed a bad abstract"; status=1; fi; \
	$(PYTHON_EXE) tests/cases/handoff/bad_gds.py $(HANDOFF_BAD) > /dev/null || status=1; \
	if $(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_BAD)/block.gds --top block --def tests/cases/handoff/block.def \
	    --black-boxes '$(HANDOFF_BLACK)' --block sub=$(HANDOFF_BAD)/sub.gds; \
	then echo "check_gds passed a bad GDS"; status=1; fi; \
	$(call netlist_check,$(TOP),tests/cases/handoff/bad_netlist.v,$(HANDOFF_TOP)/$(TOP).lef,$(BANK),8,view,$(HANDOFF_BANK)/$(BANK)_SS.lib,bad_netlist); \
	if [ $$check -eq 0 ]; then echo "check_netlist passed a netlist that does not link"; status=1; fi; \
	python3 tests/cases/handoff/slow_clock_to_output.py $(HANDOFF_BANK_BUILD)/views/$(BANK)_FF.lib \
	    $(HANDOFF_BANK_BUILD)/views/$(BANK)_SS.lib $(HANDOFF_BAD)/$(BANK)_FF.lib || status=1; \
	SDC_VIEWS=1 CORNER=fast VIEW_LIB=$(HANDOFF_BAD)/$(BANK)_FF.lib \
	    $(call port_slack,view,$(BANK)_view,$(HANDOFF_WORK)/$(BANK)_view.v,constraints/$(BANK)_func.sdc,$(HANDOFF_BAD)/$(BANK)_view_FF.tsv,$(HANDOFF_BAD)/port_slack.log) || status=1; \
	if python3 scripts/check_liberty.py $(PORT_SLACK)/$(BANK)_design_FF.tsv $(HANDOFF_BAD)/$(BANK)_view_FF.tsv \
	    --tolerance $(LIBERTY_TOLERANCE_PS) --label $(BANK)_FF_slow_outputs | tail -n 4; \
	then echo "check_liberty passed a fast view with the slow clock-to-output"; status=1; fi; \
	python3 tests/cases/handoff/functional_as_shift.py $(HANDOFF_TOP)/$(TOP)_FF.lib $(HANDOFF_BAD)/$(TOP)_shift_FF.lib || status=1; \
	CORNER=fast VIEW_LIB=$(HANDOFF_BAD)/$(TOP)_shift_FF.lib \
	    $(call port_slack,view,$(TOP)_view,$(HANDOFF_WORK)/$(TOP)_view.v,$(TOP_SHIFT_SDC),$(HANDOFF_BAD)/$(TOP)_shift_view_FF.tsv,$(HANDOFF_BAD)/port_slack_shift.log) || status=1; \
	if python3 scripts/check_liberty.py $(PORT_SLACK)/shift/$(TOP)_design_FF.tsv $(HANDOFF_BAD)/$(TOP)_shift_view_FF.tsv \
	    --tolerance $(LIBERTY_TOLERANCE_PS) --label $(TOP)_shift_FF_functional \
	    --not-compared $(TOP_VIEW_UNMODELLED) --reason "$(TOP_VIEW_REASON)" | tail -n 4; \
	then echo "check_liberty passed the functional view as the shift view"; status=1; fi; \
	if python3 scripts/handoff_manifest.py --folder $(HANDOFF) --runs runs/runs.csv \
	    --level $(BANK)=$(BANK_SIGNOFF_RUN):tests/cases/handoff/signoff_changed/report.json \
	    --entry $(BANK)/$(BANK).lef=$(HANDOFF_BANK_BUILD)/views/$(BANK).lef; \
	then echo "handoff_manifest passed a sign-off run that no longer covers the build"; status=1; fi; \
	if python3 scripts/handoff_manifest.py --folder $(HANDOFF) --runs runs/runs.csv \
	    --level $(BANK)=$(BANK_SIGNOFF_RUN):tests/cases/handoff/signoff_failed/report.json \
	    --entry $(BANK)/$(BANK).lef=$(HANDOFF_BANK_BUILD)/views/$(BANK).lef; \
	then echo "handoff_manifest passed a failed sign-off run"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "every hand-off check failed on its bad input, as it must"; fi; \
	exit $$status
