# ----------------------------------------------------------------------------
# release_port.mk  Rejected release port test and its planted fault
# ----------------------------------------------------------------------------

.PHONY: release-port-test release-port-test-bad

# ---- whole slice, RTL -----------------------------------------------------------------------
RELEASE_PORT_BUILD := build/release_port
RELEASE_PORT_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RELEASE_PORT_BENCH := $(RELEASE_PORT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
                      $(RELEASE_PORT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v tests/release_port_tb.sv
RELEASE_PORT_SIX   := +define+SLICE_TOP=pra_top_6bank +define+SLICE_BANKS=6
RELEASE_PORT_FAULT := tests/cases/release_port/base_at_issue.patch

# The simulator starts one thread for each CPU it may use, so every run is
# pinned to four CPUs. A run takes about a second and is stopped after two
# minutes.
RELEASE_PORT_CPUS  := 0-3
release-port-test release-port-test-bad: SIM_TIMEOUT_S := 120

# $(call release_port_run,LABEL,RTL_FOLDER,DEFINES,LOG): one shell command.
# It runs the test and prints the run time and the counts. The verdict is
# left in the shell variable verdict: pass, failed for a run that ends with
# RELEASE PORT FAIL, and FAIL for any other failure.
release_port_run = log=$(4); start=$$(date +%s.%N); \
	taskset -c $(RELEASE_PORT_CPUS) $(call simulate,$(2)/*.v $(RELEASE_PORT_BENCH) $(3),release_port_tb,$$log); \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && grep -q '^RELEASE PORT PASS' $$log && ! grep -q 'RELEASE PORT FAIL' $$log; \
	then verdict=pass; elif [ $$status -ne 0 ] && grep -q '^RELEASE PORT FAIL' $$log; \
	then verdict=failed; else verdict=FAIL; fi; \
	printf '%-7s %-52s %5.1f s\n' $$verdict "$(1)" $$seconds; \
	grep '^release_port: ' $$log | grep -v ': error at' | sed 's/^release_port: /          /'

# ---- mended sources -------------------------------------------------------------------------
# The released RTL, release 1.1's patched RTL and the six-bank derivative.
RELEASE_PORT_GOOD := $(RELEASE_PORT_BUILD)/mended

release-port-test: counter-clear-source six-bank-source
	@rm -rf $(RELEASE_PORT_GOOD) && mkdir -p $(RELEASE_PORT_GOOD)
	@failed=0; \
	$(call release_port_run,rtl (pra_top),rtl,,$(RELEASE_PORT_GOOD)/rtl.log); \
	    [ $$verdict = pass ] || { failed=1; grep -m 1 'RELEASE PORT FAIL' $$log || tail -n 20 $$log; }; \
	$(call release_port_run,release 1.1 (pra_top),$(CC_SOURCE)/rtl,,$(RELEASE_PORT_GOOD)/counter_clear.log); \
	    [ $$verdict = pass ] || { failed=1; grep -m 1 'RELEASE PORT FAIL' $$log || tail -n 20 $$log; }; \
	$(call release_port_run,six-bank derivative (pra_top_6bank),$(D6_SOURCE)/rtl,$(RELEASE_PORT_SIX),$(RELEASE_PORT_GOOD)/six_bank.log); \
	    [ $$verdict = pass ] || { failed=1; grep -m 1 'RELEASE PORT FAIL' $$log || tail -n 20 $$log; }; \
	if [ $$failed -ne 0 ]; then echo "release port test failed, see $(RELEASE_PORT_GOOD)"; exit 1; fi; \
	echo "release port test passed at eight and six banks"

# ---- planted fault ------------------------------------------------------------------------
# The fault forms a waiting release's port with the base of its issue
# cycle. It is planted in a copy of rtl/, and the six-bank copy then takes
# the counter clear and derivative patches as make six-bank-source does.
RELEASE_PORT_BAD := $(RELEASE_PORT_BUILD)/bad

release-port-test-bad:
	@rm -rf $(RELEASE_PORT_BAD) && mkdir -p $(RELEASE_PORT_BAD)/eight $(RELEASE_PORT_BAD)/six
	@cp -r rtl $(RELEASE_PORT_BAD)/eight/ && cp -r rtl $(RELEASE_PORT_BAD)/six/
	@patch -s -p1 -F 0 --no-backup-if-mismatch -d $(RELEASE_PORT_BAD)/eight < $(RELEASE_PORT_FAULT)
	@for patch in $(RELEASE_PORT_FAULT) eco/counter_clear/rtl.patch derivative/six_bank/rtl.patch; do \
	    patch -s -p1 -F 0 --no-backup-if-mismatch -d $(RELEASE_PORT_BAD)/six < $$patch || exit 1; \
	done
	@failed=0; \
	$(call release_port_run,planted fault (pra_top),$(RELEASE_PORT_BAD)/eight/rtl,,$(RELEASE_PORT_BAD)/eight.log); \
	    if [ $$verdict = failed ]; then grep -m 1 '^RELEASE PORT FAIL' $$log; \
	    else failed=1; tail -n 20 $$log; echo "the test did not fail on the planted fault at eight banks"; fi; \
	$(call release_port_run,planted fault (pra_top_6bank),$(RELEASE_PORT_BAD)/six/rtl,$(RELEASE_PORT_SIX),$(RELEASE_PORT_BAD)/six.log); \
	    if [ $$verdict = failed ]; then grep -m 1 '^RELEASE PORT FAIL' $$log; \
	    else failed=1; tail -n 20 $$log; echo "the test did not fail on the planted fault at six banks"; fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "release port test failed on the planted fault at eight and six banks, as it must"
