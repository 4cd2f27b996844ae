# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their checks
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/pra_top/top.mk, with or without GRADE,
# or with SIX_BANK=1 for the six-bank derivative. Everything is made from
# the final stage of each level and from the sign-off runs' parasitics; no
# layout stage is run here.

.PHONY: handoff handoff-check handoff-bad handoff-scan-enable

# ---- release and the layouts it hands off ---------------------------------------------------
# The slice: the bank as it is, and the top with the counter clear ECO
# (flow/pra_top/counter_clear.mk) on its layout.
# GRADE=1000 is the speed grade: its bank and top after the grade's timing
# ECO (flow/grade/grade.mk), in a folder beside the slice's. The cells keep
# their names, so the files do too.
# SIX_BANK=1 hands off the derivative pra_top_6bank, its own top with six
# copies of the slice's bank. Its bank files are the slice's, copied.
ifneq ($(SIX_BANK),)
ifneq ($(GRADE),)
$(error SIX_BANK and GRADE exclude each other: the derivative has the slice's period only)
endif
endif

SLICE_RELEASE       := 1.3
ifeq ($(GRADE)$(SIX_BANK),)
HANDOFF_RELEASE     := $(SLICE_RELEASE)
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
HANDOFF_CELL        := $(TOP)
HANDOFF_BANK_COPIES := 8
else ifeq ($(SIX_BANK),)
# The release's name holds spaces, so it is quoted for the manifest's
# command. The slice's picture in doc/ stays as it is.
HANDOFF_RELEASE     := '1.3, $(GRADE_NAME) grade'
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
HANDOFF_CELL        := $(TOP)
HANDOFF_BANK_COPIES := 8
else
# HANDOFF_TOP_SIGNOFF may be set on the command line to the folder of a
# timing-only run, which holds the parasitics but no report, to build and
# check the views ahead of the whole run. The manifest then refuses.
HANDOFF_RELEASE     := '1.3, six-bank derivative'
HANDOFF             := build/handoff/six_bank
HANDOFF_WORK        := build/handoff_work_six_bank
HANDOFF_BAD         := build/handoff_bad_six_bank
HANDOFF_BANK_BUILD  := $(BANK_BUILD)
HANDOFF_BANK_STAGE  := $(BANK_FINAL)
HANDOFF_BANK_DESIGN := $(BANK)
HANDOFF_CELL        := pra_top_6bank
HANDOFF_TOP_BUILD   := build/$(HANDOFF_CELL)
HANDOFF_TOP_STAGE   := 9_eco
HANDOFF_TOP_GDS     := $(HANDOFF_TOP_BUILD)/$(HANDOFF_CELL).gds
HANDOFF_TOP_SIGNOFF := build/signoff/$(HANDOFF_CELL)
HANDOFF_TOP_DESIGN  := $(HANDOFF_CELL)
HANDOFF_PICTURE     :=
HANDOFF_BANK_COPIES := 6
endif
HANDOFF_BANK_GDS     := $(HANDOFF_BANK_BUILD)/views/$(BANK).gds
HANDOFF_BANK_SIGNOFF := $(BANK_SIGNOFF)

# ---- layout sessions ----------------------------------------------------------------------------
# Sessions that read the constraints take the grade's period from TOP_ENV.
# It goes in front only when a grade sets it, so that the slice's
# commands keep their form. The derivative's top sessions are told its bank
# count in the same way.
HANDOFF_TOP_ENV     := $(if $(SIX_BANK),BANK_COPIES=$(HANDOFF_BANK_COPIES))
handoff_layout      = $(if $(TOP_ENV),$(TOP_ENV) )$(call layout,$(1),$(2),$(3),$(4))
handoff_bank_layout = $(call handoff_layout,$(BANK),$(HANDOFF_BANK_BUILD),$(1),$(2))
handoff_top_layout  = $(if $(HANDOFF_TOP_ENV),$(HANDOFF_TOP_ENV) )$(call handoff_layout,$(HANDOFF_CELL),$(HANDOFF_TOP_BUILD),$(1),$(2))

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
HANDOFF_TOP  := $(HANDOFF)/$(HANDOFF_CELL)

# ============================================================================
# pra_bank
# ============================================================================
BANK_SHIFT_LIBS := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_BANK)/$(BANK)_shift_$(tag).lib)

ifeq ($(SIX_BANK),)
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
$(BANK_SHIFT_LIBS) &: $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).odb $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).spef $(BANK_SDC) \
                      flow/handoff/bank_view.tcl
	@echo "hand-off timing views: $(BANK), shift"
	@mkdir -p $(HANDOFF_BANK) $(HANDOFF_WORK)/logs
	@for pair in $(HANDOFF_CORNERS); do \
	    tag=$${pair%%:*}; \
	    STAGE=$(HANDOFF_BANK_STAGE) MODE=shift CORNER=$${pair#*:} LIB_OUT=$(HANDOFF_BANK)/$(BANK)_shift_$$tag.lib \
	    $(call handoff_bank_layout,flow/handoff/bank_view.tcl,$(HANDOFF_WORK)/logs/view_$(BANK)_shift_$$tag.log) || exit 1; \
	done
endif

HANDOFF_BANK_FILES := $(addprefix $(HANDOFF_BANK)/$(BANK),.gds .lef .v) \
                      $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_BANK)/$(BANK)_$(tag).lib $(HANDOFF_BANK)/$(BANK)_$(tag).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/$(BANK)_$(mode).sdc) \
                      $(BANK_SHIFT_LIBS)

# ---- the slice's bank files ----------------------------------------------------------------------
# The derivative takes the bank's hand-off files from the slice's folder
# as they are, so that the chip sees one bank in both products. That folder
# is written by make handoff without SIX_BANK. Its files are named one by
# one, so that make does not take them for intermediate files and skip them
# when they are missing.
ifneq ($(SIX_BANK),)
RELEASE_BANK       := build/handoff/$(BANK)
RELEASE_MANIFEST   := build/handoff/MANIFEST.tsv
RELEASE_BANK_FILES := $(patsubst $(HANDOFF_BANK)/%,$(RELEASE_BANK)/%,$(HANDOFF_BANK_FILES))

$(HANDOFF_BANK)/%: $(RELEASE_BANK)/%
	@mkdir -p $(dir $@) && cp $< $@

$(RELEASE_BANK_FILES):
	@echo "hand-off: no $@, so make handoff must write the slice's bank files first"; exit 1
endif

# ============================================================================
# pra_top
# ============================================================================
# The top's GDS is already merged with the bank's own GDS.
$(HANDOFF_TOP)/$(HANDOFF_CELL).gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_TOP)/$(HANDOFF_CELL).lef: $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb $(BANK_LEF) flow/handoff/abstract_top.tcl
	@echo "hand-off abstract: $(HANDOFF_CELL) from $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE)"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_TOP_STAGE) LEF_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/abstract_top.tcl,$(HANDOFF_WORK)/logs/abstract_$(HANDOFF_CELL).log)
	@grep '^abstract_top:' $(HANDOFF_WORK)/logs/abstract_$(HANDOFF_CELL).log | sed 's/^/  /'

$(HANDOFF_TOP)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(dir $@) && cp $< $@

# Named one by one for the same reason as the slice's bank files.
ifneq ($(SIX_BANK),)
$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(tag).spef):
	@echo "hand-off: no $@, which the derivative's whole sign-off run writes (make signoff-six-bank)"; exit 1
endif

# The hierarchical netlist: the bank's module ahead of the top's.
$(HANDOFF_WORK)/$(HANDOFF_CELL)_only.v: $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb flow/handoff/netlist.tcl
	@echo "hand-off netlist: $(HANDOFF_CELL) from $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE)"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_TOP_STAGE) NETLIST_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/logs/netlist_$(HANDOFF_CELL).log)

$(HANDOFF_TOP)/$(HANDOFF_CELL).v: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_WORK)/$(HANDOFF_CELL)_only.v
	@mkdir -p $(dir $@) && cat $^ > $@

$(HANDOFF_TOP)/$(HANDOFF_CELL)_%.sdc: $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SDC) \
                                      flow/handoff/sdc.tcl
	@echo "hand-off constraints: $(HANDOFF_CELL), $*"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@STAGE=$(HANDOFF_TOP_STAGE) MODE=$* SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef SDC_OUT=$@ \
	    $(call handoff_top_layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(HANDOFF_CELL)_$*.log)

# ---- timing views ----------------------------------------------------------------------------
# Written from the functional constraints without the driving cell, one
# corner per session, with each bank copy timed on the bank's netlist and
# parasitics. The derivative's script takes the cell from the session and
# checks the bank count that it is given.
TOP_VIEW_SDC    := $(HANDOFF_WORK)/view_sdc/$(TOP)_func.sdc
TOP_VIEW_SCRIPT := $(if $(SIX_BANK),flow/handoff/top_view.tcl,flow/handoff/timing_model.tcl)

$(TOP_VIEW_SDC): $(TOP_SDC) scripts/view_sdc.py
	@python3 scripts/view_sdc.py constraints/$(TOP)_func.sdc $(dir $@) > /dev/null

$(HANDOFF_TOP)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_TOP)/$(HANDOFF_CELL).v $(HANDOFF_TOP)/$(HANDOFF_CELL)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                      $(TOP_VIEW_SDC) $(TOP_VIEW_SCRIPT)
	@echo "hand-off timing view: $(HANDOFF_CELL), $*"
	@CORNER=$(call corner_of,$*) NETLIST=$< TOP_SPEF=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$*.spef \
	    BANK_SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef VIEW_SDC=$(TOP_VIEW_SDC) LIB_OUT=$@ \
	    $(call handoff_top_layout,$(TOP_VIEW_SCRIPT),$(HANDOFF_WORK)/logs/timing_model_$*.log)

# The shift views come from the shift constraints in the same way, except
# that scan_en is left free while the view is written (FREE_PORTS): with the
# scan flops' SE held by case analysis, the model writer takes their outputs
# as switching at the slowest slew, and the view came out up to 12.9 ps
# slower than the top's own timing at req0_valid. A false path from the
# freed port keeps arcs for scan_en, which the mode holds, out of the view.
# The views are checked with scan_en held. Their pattern has the shorter
# stem, so make takes it for pra_top_shift_*.lib.
TOP_SHIFT_SDC := $(HANDOFF_WORK)/view_sdc/shift/$(TOP)_shift.sdc

$(TOP_SHIFT_SDC): $(TOP_SDC) scripts/view_sdc.py
	@python3 scripts/view_sdc.py constraints/$(TOP)_shift.sdc $(dir $@) > /dev/null

$(HANDOFF_TOP)/$(HANDOFF_CELL)_shift_%.lib: $(HANDOFF_TOP)/$(HANDOFF_CELL).v $(HANDOFF_TOP)/$(HANDOFF_CELL)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                            $(TOP_SHIFT_SDC) $(TOP_VIEW_SCRIPT)
	@echo "hand-off timing view: $(HANDOFF_CELL), shift, $*"
	@CORNER=$(call corner_of,$*) NETLIST=$< TOP_SPEF=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$*.spef \
	    BANK_SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef VIEW_SDC=$(TOP_SHIFT_SDC) FREE_PORTS=scan_en LIB_OUT=$@ \
	    $(call handoff_top_layout,$(TOP_VIEW_SCRIPT),$(HANDOFF_WORK)/logs/timing_model_shift_$*.log)

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/$(HANDOFF_CELL),.gds .lef .v) \
                     $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TOP)/$(HANDOFF_CELL)_$(tag).lib $(HANDOFF_TOP)/$(HANDOFF_CELL)_$(tag).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(HANDOFF_CELL)_$(mode).sdc) \
                     $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TOP)/$(HANDOFF_CELL)_shift_$(tag).lib)

HANDOFF_FILES := $(HANDOFF_BANK_FILES) $(HANDOFF_TOP_FILES)

# ============================================================================
# Picture of the routed bank
# ============================================================================
# Kept out of flow/pra_bank/, whose every script is an input of each bank
# stage. Only the slice's bank is drawn.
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
	$(call handoff_layout,$(HANDOFF_CELL),$(HANDOFF_WORK),flow/handoff/port_slack.tcl,$(6))

$(HANDOFF_WORK)/$(BANK)_view.v: $(HANDOFF_BANK)/$(BANK).v scripts/view_wrapper.py
	@python3 scripts/view_wrapper.py $< $(BANK) $@ > /dev/null

$(HANDOFF_WORK)/$(HANDOFF_CELL)_view.v: $(HANDOFF_TOP)/$(HANDOFF_CELL).v scripts/view_wrapper.py
	@python3 scripts/view_wrapper.py $< $(HANDOFF_CELL) $@ > /dev/null

$(PORT_SLACK)/$(BANK)_design_%.tsv: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_BANK)/$(BANK)_%.spef flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_BANK)/$(BANK)_$*.spef \
	    $(call port_slack,design,$(BANK),$<,constraints/$(BANK)_func.sdc,$@,$(PORT_SLACK)/$(BANK)_design_$*.log)

$(PORT_SLACK)/$(BANK)_view_%.tsv: $(HANDOFF_WORK)/$(BANK)_view.v $(HANDOFF_BANK)/$(BANK)_%.lib flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@SDC_VIEWS=1 CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_BANK)/$(BANK)_$*.lib \
	    $(call port_slack,view,$(BANK)_view,$<,constraints/$(BANK)_func.sdc,$@,$(PORT_SLACK)/$(BANK)_view_$*.log)

$(PORT_SLACK)/$(HANDOFF_CELL)_design_%.tsv: $(HANDOFF_TOP)/$(HANDOFF_CELL).v $(HANDOFF_TOP)/$(HANDOFF_CELL)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                            $(TOP_VIEW_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$*.spef BLOCK_SPEF="$(BANK) $(HANDOFF_BANK)/$(BANK)_$*.spef" \
	    $(call port_slack,design,$(HANDOFF_CELL),$<,$(TOP_VIEW_SDC),$@,$(PORT_SLACK)/$(HANDOFF_CELL)_design_$*.log)

$(PORT_SLACK)/$(HANDOFF_CELL)_view_%.tsv: $(HANDOFF_WORK)/$(HANDOFF_CELL)_view.v $(HANDOFF_TOP)/$(HANDOFF_CELL)_%.lib $(TOP_VIEW_SDC) \
                                          flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$*.lib \
	    $(call port_slack,view,$(HANDOFF_CELL)_view,$<,$(TOP_VIEW_SDC),$@,$(PORT_SLACK)/$(HANDOFF_CELL)_view_$*.log)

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

$(PORT_SLACK)/shift/$(HANDOFF_CELL)_design_%.tsv: $(HANDOFF_TOP)/$(HANDOFF_CELL).v $(HANDOFF_TOP)/$(HANDOFF_CELL)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                                  $(TOP_SHIFT_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$*.spef BLOCK_SPEF="$(BANK) $(HANDOFF_BANK)/$(BANK)_$*.spef" \
	    $(call port_slack,design,$(HANDOFF_CELL),$<,$(TOP_SHIFT_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/shift/$(HANDOFF_CELL)_view_%.tsv: $(HANDOFF_WORK)/$(HANDOFF_CELL)_view.v $(HANDOFF_TOP)/$(HANDOFF_CELL)_shift_%.lib $(TOP_SHIFT_SDC) \
                                                flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_TOP)/$(HANDOFF_CELL)_shift_$*.lib \
	    $(call port_slack,view,$(HANDOFF_CELL)_view,$<,$(TOP_SHIFT_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/capture/$(HANDOFF_CELL)_design_%.tsv: $(HANDOFF_TOP)/$(HANDOFF_CELL).v $(HANDOFF_TOP)/$(HANDOFF_CELL)_%.spef $(HANDOFF_BANK)/$(BANK)_%.spef \
                                                    $(TOP_CAPTURE_SDC) flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) SPEF=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$*.spef BLOCK_SPEF="$(BANK) $(HANDOFF_BANK)/$(BANK)_$*.spef" \
	    $(call port_slack,design,$(HANDOFF_CELL),$<,$(TOP_CAPTURE_SDC),$@,$(basename $@).log)

$(PORT_SLACK)/capture/$(HANDOFF_CELL)_view_%.tsv: $(HANDOFF_WORK)/$(HANDOFF_CELL)_view.v $(HANDOFF_TOP)/$(HANDOFF_CELL)_shift_%.lib $(TOP_CAPTURE_SDC) \
                                                  flow/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@CORNER=$(call corner_of,$*) VIEW_LIB=$(HANDOFF_TOP)/$(HANDOFF_CELL)_shift_$*.lib \
	    $(call port_slack,view,$(HANDOFF_CELL)_view,$<,$(TOP_CAPTURE_SDC),$@,$(basename $@).log)

PORT_SLACK_FILES := $(foreach level,$(BANK) $(HANDOFF_CELL),$(foreach side,design view,$(foreach tag,$(HANDOFF_TAGS),\
                    $(PORT_SLACK)/$(level)_$(side)_$(tag).tsv))) \
                    $(foreach mode,$(SHIFT_VIEW_MODES),$(foreach level,$(BANK) $(HANDOFF_CELL),$(foreach side,design view,\
                    $(foreach tag,$(HANDOFF_TAGS),$(PORT_SLACK)/$(mode)/$(level)_$(side)_$(tag).tsv))))

# ---- every check once on the views ---------------------------------------------------------------
# Each check prints its own verdict line; the target fails if any fails.
# $(call netlist_check,TOP,NETLIST,LEF,BLOCK,COPIES,BLOCK_AS,VIEW_LIBS,NAME)
netlist_check = TOP=$(1) NETLIST=$(2) LEF=$(3) BLOCK=$(4) BLOCK_COPIES=$(5) BLOCK_AS=$(6) VIEW_LIBS="$(7)" \
	REPORT=$(HANDOFF_CHECKS)/$(8).link.log \
	$(call layout_status,$(1),$(HANDOFF_WORK),flow/handoff/check_netlist.tcl,$(HANDOFF_CHECKS)/$(8).log); \
	check=$$?; grep '^check_netlist' $(HANDOFF_CHECKS)/$(8).log || tail -n 5 $(HANDOFF_CHECKS)/$(8).log

# ---- the derivative's bank against the slice's --------------------------------------------------
# $(call same_as_release,FOLDER,LIST): every bank file in FOLDER has the
# SHA-256 that the slice's manifest gives it, and the manifest lists all
# of them. The derivative's own checks and bad inputs run just ahead of
# each verdict. Without SIX_BANK they are empty, so that the released
# commands keep their form.
ifneq ($(SIX_BANK),)
same_as_release = head -n 1 $(RELEASE_MANIFEST) | grep -qx '\# release $(SLICE_RELEASE)' \
	&& awk -F'\t' '$$4 == "$(BANK)" { print $$3 "  $(1)/" $$1 }' $(RELEASE_MANIFEST) > $(2) \
	&& [ $$(wc -l < $(2)) -eq $(words $(HANDOFF_BANK_FILES)) ] && sha256sum --check --quiet $(2) \
	&& echo "bank files: PASS, $(words $(HANDOFF_BANK_FILES)) files in $(1) as $(RELEASE_MANIFEST) lists them" \
	|| { echo "bank files: FAIL, $(1) does not hold the bank files of $(RELEASE_MANIFEST)"; false; }

CHANGED_BANK := $(HANDOFF_BAD)/changed_bank

SIX_BANK_CHECKS = $(call same_as_release,$(HANDOFF),$(HANDOFF_CHECKS)/release_bank.sha256) || status=1;
SIX_BANK_BAD    = rm -rf $(CHANGED_BANK) && mkdir -p $(CHANGED_BANK)/$(BANK) \
	&& ln -s $(abspath $(HANDOFF_BANK))/* $(CHANGED_BANK)/$(BANK)/ && rm $(CHANGED_BANK)/$(BANK)/$(BANK).lef \
	&& { cat $(HANDOFF_BANK)/$(BANK).lef; echo '\# changed after release'; } > $(CHANGED_BANK)/$(BANK)/$(BANK).lef \
	|| status=1; \
	if $(call same_as_release,$(CHANGED_BANK),$(HANDOFF_BAD)/release_bank.sha256); \
	then echo "the bank file check passed a changed abstract"; status=1; fi; \
	if python3 scripts/handoff_manifest.py --folder $(HANDOFF) --runs runs/runs.csv \
	    --level $(BANK)=:$(HANDOFF_BANK_SIGNOFF)/report.json --entry $(BANK)/$(BANK).lef=$(HANDOFF_BANK_BUILD)/views/$(BANK).lef; \
	then echo "handoff_manifest passed a level without a sign-off run"; status=1; fi;

# The released bad netlist with the derivative's module name, so that it
# fails on its cells and pins rather than on the name.
HANDOFF_BAD_NETLIST := $(HANDOFF_BAD)/bad_netlist.v

$(HANDOFF_BAD_NETLIST): tests/cases/handoff/bad_netlist.v
	@mkdir -p $(dir $@) && sed 's/^module $(TOP) /module $(HANDOFF_CELL) /' $< > $@
	@grep -q '^module $(HANDOFF_CELL) ' $@ || { echo "hand-off: no module $(TOP) in $<"; exit 1; }
else
HANDOFF_BAD_NETLIST := tests/cases/handoff/bad_netlist.v
endif

handoff-check: $(HANDOFF_FILES) $(PORT_SLACK_FILES)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	python3 scripts/check_lef_def.py $(HANDOFF_BANK)/$(BANK).lef $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).def \
	    --macro $(BANK) --obstruct M1-M6 --supply M6-M6 | tail -n 20 || status=1; \
	python3 scripts/check_lef_def.py $(HANDOFF_TOP)/$(HANDOFF_CELL).lef $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).def \
	    --macro $(HANDOFF_CELL) --obstruct M1-M7 --supply M8-M9 | tail -n 20 || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_BANK)/$(BANK).gds --top $(BANK) \
	    --def $(HANDOFF_BANK_BUILD)/$(HANDOFF_BANK_STAGE).def --black-boxes '$(HANDOFF_BLACK)' || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_TOP)/$(HANDOFF_CELL).gds --top $(HANDOFF_CELL) \
	    --def $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).def --black-boxes '$(HANDOFF_BLACK)' \
	    --block $(BANK)=$(HANDOFF_BANK)/$(BANK).gds || status=1; \
	$(call netlist_check,$(BANK),$(HANDOFF_BANK)/$(BANK).v,$(HANDOFF_BANK)/$(BANK).lef,fakeram_256x128,4,view,,netlist_$(BANK)); \
	[ $$check -eq 0 ] || status=1; \
	$(call netlist_check,$(HANDOFF_CELL),$(HANDOFF_WORK)/$(HANDOFF_CELL)_only.v,$(HANDOFF_TOP)/$(HANDOFF_CELL).lef,$(BANK),$(HANDOFF_BANK_COPIES),view,$(HANDOFF_BANK)/$(BANK)_SS.lib,netlist_$(HANDOFF_CELL)_view); \
	[ $$check -eq 0 ] || status=1; \
	$(call netlist_check,$(HANDOFF_CELL),$(HANDOFF_TOP)/$(HANDOFF_CELL).v,$(HANDOFF_TOP)/$(HANDOFF_CELL).lef,$(BANK),$(HANDOFF_BANK_COPIES),netlist,,netlist_$(HANDOFF_CELL)); \
	[ $$check -eq 0 ] || status=1; \
	for tag in $(HANDOFF_TAGS); do \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$(BANK)_design_$$tag.tsv $(PORT_SLACK)/$(BANK)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(BANK)_$$tag | tail -n 20 || status=1; \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$(HANDOFF_CELL)_design_$$tag.tsv $(PORT_SLACK)/$(HANDOFF_CELL)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(HANDOFF_CELL)_$$tag \
	        --not-compared $(TOP_VIEW_UNMODELLED) --reason "$(TOP_VIEW_REASON)" | tail -n 20 || status=1; \
	done; \
	for mode in $(SHIFT_VIEW_MODES); do for tag in $(HANDOFF_TAGS); do \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$$mode/$(BANK)_design_$$tag.tsv $(PORT_SLACK)/$$mode/$(BANK)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(BANK)_$${mode}_$$tag | tail -n 20 || status=1; \
	    python3 scripts/check_liberty.py $(PORT_SLACK)/$$mode/$(HANDOFF_CELL)_design_$$tag.tsv $(PORT_SLACK)/$$mode/$(HANDOFF_CELL)_view_$$tag.tsv \
	        --tolerance $(LIBERTY_TOLERANCE_PS) --label $(HANDOFF_CELL)_$${mode}_$$tag \
	        --not-compared $(TOP_VIEW_UNMODELLED) --reason "$(TOP_VIEW_REASON)" | tail -n 20 || status=1; \
	done; done; \
	$(SIX_BANK_CHECKS)exit $$status

# ---- when scan_en may change ------------------------------------------------------------------
# No view carries scan_en, so the chip gets its window at the top's pin from
# this report, at the slow and fast corners, with the top's input driver.
SCAN_ENABLE_SCRIPT := $(if $(SIX_BANK),flow/handoff/top_scan_enable.tcl,flow/handoff/scan_enable.tcl)

handoff-scan-enable: $(HANDOFF_TOP)/$(HANDOFF_CELL).v $(foreach tag,SS FF,$(HANDOFF_TOP)/$(HANDOFF_CELL)_$(tag).spef $(HANDOFF_BANK)/$(BANK)_$(tag).spef) \
                     $(TOP_SDC) flow/handoff/$(TOP)_capture.sdc $(SCAN_ENABLE_SCRIPT)
	@mkdir -p $(HANDOFF_WORK)/logs
	@for pair in SS:slow FF:fast; do \
	    tag=$${pair%%:*}; \
	    CORNER=$${pair#*:} NETLIST=$< TOP_SPEF=$(HANDOFF_TOP)/$(HANDOFF_CELL)_$$tag.spef BANK_SPEF=$(HANDOFF_BANK)/$(BANK)_$$tag.spef \
	    CAPTURE_SDC=flow/handoff/$(TOP)_capture.sdc \
	    $(call handoff_top_layout,$(SCAN_ENABLE_SCRIPT),$(HANDOFF_WORK)/logs/scan_enable_$$tag.log) || exit 1; \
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
	    --level $(HANDOFF_CELL)=$(TOP_SIGNOFF_RUN):$(HANDOFF_TOP_SIGNOFF)/report.json \
	    $(foreach entry,$(HANDOFF_ENTRIES),--entry $(entry)=$(call handoff_source,$(entry)))

# ============================================================================
# Each check on its bad input
# ============================================================================
# An abstract that disagrees with its DEF, a GDS with an empty, a missing and
# a changed cell, a netlist that does not link, a fast bank view with the
# slow clock-to-output, the top's functional view in place of its shift
# view, a sign-off report whose DEF has changed since, and one that failed.
# The derivative adds a bank file changed since the slice's hand-off and a level
# without a sign-off run.
handoff-bad: $(PORT_SLACK)/$(BANK)_design_FF.tsv $(HANDOFF_WORK)/$(BANK)_view.v $(HANDOFF_BANK)/$(BANK)_SS.lib \
             $(PORT_SLACK)/shift/$(HANDOFF_CELL)_design_FF.tsv $(HANDOFF_WORK)/$(HANDOFF_CELL)_view.v $(HANDOFF_TOP)/$(HANDOFF_CELL)_FF.lib $(TOP_SHIFT_SDC) \
             $(HANDOFF_BAD_NETLIST) $(if $(SIX_BANK),$(HANDOFF_BANK_FILES))
	@mkdir -p $(HANDOFF_BAD)
	@status=0; \
	if python3 scripts/check_lef_def.py tests/cases/handoff/block_bad.lef tests/cases/handoff/block.def \
	    --macro block --obstruct M1-M1 --supply M8-M9; \
	then echo "check_lef_def passed a bad abstract"; status=1; fi; \
	$(PYTHON_EXE) tests/cases/handoff/bad_gds.py $(HANDOFF_BAD) > /dev/null || status=1; \
	if $(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_BAD)/block.gds --top block --def tests/cases/handoff/block.def \
	    --black-boxes '$(HANDOFF_BLACK)' --block sub=$(HANDOFF_BAD)/sub.gds; \
	then echo "check_gds passed a bad GDS"; status=1; fi; \
	$(call netlist_check,$(HANDOFF_CELL),$(HANDOFF_BAD_NETLIST),$(HANDOFF_TOP)/$(HANDOFF_CELL).lef,$(BANK),$(HANDOFF_BANK_COPIES),view,$(HANDOFF_BANK)/$(BANK)_SS.lib,bad_netlist); \
	if [ $$check -eq 0 ]; then echo "check_netlist passed a netlist that does not link"; status=1; fi; \
	python3 tests/cases/handoff/slow_clock_to_output.py $(HANDOFF_BANK_BUILD)/views/$(BANK)_FF.lib \
	    $(HANDOFF_BANK_BUILD)/views/$(BANK)_SS.lib $(HANDOFF_BAD)/$(BANK)_FF.lib || status=1; \
	SDC_VIEWS=1 CORNER=fast VIEW_LIB=$(HANDOFF_BAD)/$(BANK)_FF.lib \
	    $(call port_slack,view,$(BANK)_view,$(HANDOFF_WORK)/$(BANK)_view.v,constraints/$(BANK)_func.sdc,$(HANDOFF_BAD)/$(BANK)_view_FF.tsv,$(HANDOFF_BAD)/port_slack.log) || status=1; \
	if python3 scripts/check_liberty.py $(PORT_SLACK)/$(BANK)_design_FF.tsv $(HANDOFF_BAD)/$(BANK)_view_FF.tsv \
	    --tolerance $(LIBERTY_TOLERANCE_PS) --label $(BANK)_FF_slow_outputs | tail -n 4; \
	then echo "check_liberty passed a fast view with the slow clock-to-output"; status=1; fi; \
	python3 tests/cases/handoff/functional_as_shift.py $(HANDOFF_TOP)/$(HANDOFF_CELL)_FF.lib $(HANDOFF_BAD)/$(HANDOFF_CELL)_shift_FF.lib || status=1; \
	CORNER=fast VIEW_LIB=$(HANDOFF_BAD)/$(HANDOFF_CELL)_shift_FF.lib \
	    $(call port_slack,view,$(HANDOFF_CELL)_view,$(HANDOFF_WORK)/$(HANDOFF_CELL)_view.v,$(TOP_SHIFT_SDC),$(HANDOFF_BAD)/$(HANDOFF_CELL)_shift_view_FF.tsv,$(HANDOFF_BAD)/port_slack_shift.log) || status=1; \
	if python3 scripts/check_liberty.py $(PORT_SLACK)/shift/$(HANDOFF_CELL)_design_FF.tsv $(HANDOFF_BAD)/$(HANDOFF_CELL)_shift_view_FF.tsv \
	    --tolerance $(LIBERTY_TOLERANCE_PS) --label $(HANDOFF_CELL)_shift_FF_functional \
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
	$(SIX_BANK_BAD)if [ $$status -eq 0 ]; then echo "every hand-off check failed on its bad input, as it must"; fi; \
	exit $$status
