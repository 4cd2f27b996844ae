# ----------------------------------------------------------------------------
# counter_clear.mk  Release 1.1 functional ECO of the slice top
# ----------------------------------------------------------------------------
# Included at the end of the Makefile. The released RTL, testbench and
# layout stay as they are: the patches in eco/counter_clear/ are applied to
# copies, and the ECO stage starts from the released top's 9_eco layout.

.PHONY: counter-clear-source counter-clear-synth counter-clear-eco counter-clear-gds signoff-counter-clear \
        counter-clear-check-top \
        counter-clear-flat-timing counter-clear-clock-table counter-clear-flat-timing-capture counter-clear-scan-flush

CC_DIR     := eco/counter_clear
CC_BUILD   := build/counter_clear
CC_SOURCE  := $(CC_BUILD)/source
CC_TOP     := $(CC_BUILD)/$(TOP)
CC_STAGE   := 10_eco
CC_PATCHES := $(wildcard $(CC_DIR)/*.patch)

# ============================================================================
# Patched sources
# ============================================================================
# rtl/, tb/ and model/ copied and patched; a patch that does not apply
# exactly stops the build.
CC_SOURCE_IN := $(wildcard rtl/*.v tb/*.sv model/*.sv) $(CC_PATCHES)

$(CC_BUILD)/source.stamp: $(CC_SOURCE_IN) FORCE
	$(call stamp,$(CC_SOURCE_IN))

$(CC_SOURCE)/rtl/pra_config.v: $(CC_BUILD)/source.stamp
	@echo "patched sources: $(CC_DIR)"
	@rm -rf $(CC_SOURCE).new && mkdir -p $(CC_SOURCE).new
	@cp -r rtl tb model $(CC_SOURCE).new/
	@for patch in $(CC_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -F 0 -s -d $(CC_SOURCE).new < $$patch || exit 1; \
	    echo "  applied $$patch"; \
	done
	@rm -rf $(CC_SOURCE) && mv $(CC_SOURCE).new $(CC_SOURCE)

counter-clear-source: $(CC_SOURCE)/rtl/pra_config.v

# ============================================================================
# Synthesis of the patched RTL and the cones to copy
# ============================================================================
# The released top's synthesis, with the extra setup margin of
# counter_clear_synth.sdc. Only the fan-in cones of the registers in
# registers.txt are taken from it.
CC_SYNTH_SDC := constraints/counter_clear_synth.sdc
CC_SYNTH_IN  := $(CC_SOURCE)/rtl/pra_config.v $(CC_BUILD)/source.stamp $(CC_SYNTH_SDC) $(TOP_SDC) \
                tools/synth_top.tcl flow/lib/platform.tcl tools/tools.mk

$(CC_BUILD)/synth.stamp: $(CC_SYNTH_IN) FORCE
	$(call stamp,$(CC_SYNTH_IN))

$(CC_BUILD)/synth/1_synth.v: $(CC_BUILD)/synth.stamp
	@echo "synthesis: $(TOP) with $(CC_DIR)/rtl.patch"
	@mkdir -p $(CC_BUILD)/logs
	@DESIGN=$(TOP) SYNTH_FILES="$(sort $(wildcard $(CC_SOURCE)/rtl/*.v))" SYNTH_SDC=$(CC_SYNTH_SDC) \
	    SYNTH_OUT=$(CC_BUILD)/synth THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth_top.tcl \
	    > $(CC_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(CC_BUILD)/logs/1_synth.log; exit 1; }
	@sed 's/^/  /' $(CC_BUILD)/synth/reports/1_synth.summary.rpt

$(CC_BUILD)/cones.tsv: $(CC_BUILD)/synth/1_synth.v $(CC_DIR)/registers.txt scripts/eco_cones.py
	@python3 scripts/eco_cones.py --netlist $< --registers $(CC_DIR)/registers.txt \
	    --lef $(shell tclsh flow/lib/kit_files.tcl lefs) --out $@.new
	@mv $@.new $@

counter-clear-synth: $(CC_BUILD)/cones.tsv

# ============================================================================
# ECO stage on the released top
# ============================================================================
# Both modes timed at SS and FF before and after. The stage copies the
# cones, sweeps the old ones, applies the change list, routes the touched
# nets, fills, extracts and repairs only what the extracted layout misses.
CC_ECO_IN := $(TOP_BUILD)/$(TOP_FINAL).odb $(TOP_BUILD)/$(TOP_FINAL).spef $(CC_BUILD)/cones.tsv \
             $(TOP_SDC) $(TOP_COMMON) $(TOP_CLOCK) flow/$(TOP)/eco_functional.tcl flow/lib/eco_cones.tcl \
             flow/lib/eco.tcl flow/lib/eco_modes.tcl $(wildcard $(CC_DIR)/$(TOP).changes)

$(CC_TOP)/$(CC_STAGE).stamp: $(CC_ECO_IN) FORCE
	$(call stamp,$(CC_ECO_IN))

$(CC_TOP)/$(CC_STAGE).odb $(CC_TOP)/$(CC_STAGE).def $(CC_TOP)/$(CC_STAGE).spef &: $(CC_TOP)/$(CC_STAGE).stamp
	@echo "functional ECO: $(TOP) from $(TOP_BUILD)/$(TOP_FINAL)"
	@mkdir -p $(CC_TOP)/logs $(CC_TOP)/reports
	@cp $(TOP_BUILD)/$(TOP_FINAL).odb $(TOP_BUILD)/$(TOP_FINAL).spef $(CC_TOP)/
	@rm -f $(CC_TOP)/reports/9_eco.modes.rpt
	@$(call eco_modes,$(TOP),$(CC_TOP),$(TOP_FINAL))
	@START_STAGE=$(TOP_FINAL) ECO_STAGE=$(CC_STAGE) ECO_PREFIX=cc_ ECO_CONES=$(CC_BUILD)/cones.tsv \
	    ECO_CHANGES=$(CC_DIR)/$(TOP).changes \
	    $(call layout,$(TOP),$(CC_TOP),flow/$(TOP)/eco_functional.tcl,$(CC_TOP)/logs/$(CC_STAGE).log)
	@$(call eco_modes,$(TOP),$(CC_TOP),$(CC_STAGE))
	@mv $(CC_TOP)/reports/9_eco.modes.rpt $(CC_TOP)/reports/$(CC_STAGE).modes.rpt
	@python3 scripts/frozen_except.py $(CC_TOP)/reports/$(CC_STAGE).removed.rpt \
	    --stage "counter clear ECO ($(CC_STAGE))" --out $(CC_TOP)/$(CC_STAGE).removed.toml | sed 's/^/  /'
	@grep -h '^eco:' $(CC_TOP)/logs/$(CC_STAGE).log | sed 's/^/  /'
	@grep -h 'DRT-0199' $(CC_TOP)/logs/$(CC_STAGE).log | tail -n 1 | sed 's/^/  /'
	@sed 's/^/  /' $(CC_TOP)/reports/$(CC_STAGE).figures.rpt $(CC_TOP)/reports/$(CC_STAGE).modes.rpt

counter-clear-eco: $(CC_TOP)/$(CC_STAGE).odb

# ============================================================================
# GDS and picture
# ============================================================================
CC_GDS    := $(CC_TOP)/$(TOP).gds
CC_GDS_IN := $(CC_TOP)/$(CC_STAGE).def $(BANK_VIEWS)/pra_bank.gds flow/$(TOP)/gds.py flow/lib/kit_files.tcl \
             flow/lib/platform.tcl

$(CC_TOP)/gds.stamp: $(CC_GDS_IN) FORCE
	$(call stamp,$(CC_GDS_IN))

$(CC_GDS): $(CC_TOP)/gds.stamp
	@echo "GDS: $(TOP) from $(CC_TOP)/$(CC_STAGE)"
	@klayout -zz -r flow/$(TOP)/gds.py -rd top=$(TOP) -rd def_file=$(CC_TOP)/$(CC_STAGE).def \
	    -rd lyt="$$(tclsh flow/lib/kit_files.tcl lyt)" \
	    -rd lefs="$$(tclsh flow/lib/kit_files.tcl lefs) $(BANK_LEF)" \
	    -rd cells="$$(tclsh flow/lib/kit_files.tcl cell_gds)" -rd blocks=$(BANK_VIEWS)/pra_bank.gds \
	    -rd black_boxes="$$(tclsh flow/lib/kit_files.tcl black_boxes)" -rd out_file=$(@:.gds=.new.gds) \
	    > $(CC_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(CC_TOP)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@grep '^gds:' $(CC_TOP)/logs/gds.log | sed 's/^/  /'
	@BUILD=$(CC_TOP) STAGE=$(CC_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/$(TOP)/picture.tcl \
	    > $(CC_TOP)/logs/picture.log 2>&1 || { tail -n 20 $(CC_TOP)/logs/picture.log; exit 1; }
	@echo "  picture: $(CC_TOP)/final.png"

counter-clear-gds: $(CC_GDS)

# ============================================================================
# Sign-off of the ECO
# ============================================================================
signoff-counter-clear: $(CC_BUILD)/synth/1_synth.v $(CC_TOP)/$(CC_STAGE).def $(CC_GDS)
	signoff run signoff/$(TOP)_counter_clear.toml -j 8 $(SIGNOFF_ARGS)

# ---- flat timing and clock table of the ECO'd top with the released banks -------------------
CC_SIGNOFF := build/signoff/$(TOP)_counter_clear
CC_FLAT    := $(CC_BUILD)/flat_timing

counter-clear-flat-timing:
	@$(call flat_timing,$(CC_SIGNOFF),$(BANK_SIGNOFF),$(CC_FLAT))
	@cat $(CC_FLAT)/summary.*.txt

counter-clear-clock-table:
	@python3 scripts/clock_table.py $(CC_FLAT) --def $(CC_SIGNOFF)/layout/final.def --lef $(BANK_LEF) \
	    --out $(CC_FLAT)/clock_table.txt

# Capture, as flat-timing-capture times the released top.
counter-clear-flat-timing-capture:
	@$(MAKE) --no-print-directory flat-timing-capture TOP_SIGNOFF=$(CC_SIGNOFF) CAPTURE_BUILD=$(CC_BUILD)/flat_timing_capture
	@$(MAKE) --no-print-directory clock-table-capture TOP_SIGNOFF=$(CC_SIGNOFF) FLAT_BUILD=$(CC_FLAT) \
	    CAPTURE_BUILD=$(CC_BUILD)/flat_timing_capture CAPTURE_TABLE=$(CC_BUILD)/flat_timing_capture/clock_table.txt

# ---- SLVT share and hold buffers of the ECO'd top ------------------------------------------------
counter-clear-check-top: $(CC_TOP)/$(CC_STAGE).def
	@$(call check_top,$(TOP)_counter_clear,$<)

# ---- scan shift through the ECO'd top ----------------------------------------------------------
# The ECO adds no flop, so the released stitch reports still give the chains.
CC_SCAN_NETLIST := $(SCAN_BUILD)/$(TOP)_counter_clear/$(CC_STAGE).v

$(CC_SCAN_NETLIST): $(CC_TOP)/$(CC_STAGE).odb
	@mkdir -p $(dir $@)
	@STAGE=$(CC_STAGE) NETLIST_OUT=$@ \
	    $(call layout,$(TOP),$(CC_TOP),scripts/write_netlist.tcl,$(dir $@)/write_netlist.log)

counter-clear-scan-flush: $(CC_SCAN_NETLIST) $(SCAN_BANK_FINAL)
	@$(call scan_flush_top,$(CC_SCAN_NETLIST),$(SCAN_BUILD)/$(TOP)_counter_clear/flush); \
	    status=$$?; grep 'scan_flush:' $(SCAN_BUILD)/$(TOP)_counter_clear/flush/scan_flush.log \
	        || tail -n 20 $(SCAN_BUILD)/$(TOP)_counter_clear/flush/scan_flush.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_flush: PASS' $(SCAN_BUILD)/$(TOP)_counter_clear/flush/scan_flush.log; \
	    then echo "scan flush of the ECO'd $(TOP) failed"; exit 1; fi
