# ----------------------------------------------------------------------------
# write_buffer.mk  Bank write buffer unit test and its planted fault
# ----------------------------------------------------------------------------

.PHONY: write-buffer-test write-buffer-test-bad

# ---- write buffer against its reference model ------------------------------------------------
WRITE_BUFFER_BUILD := build/write_buffer
WRITE_BUFFER_RTL   := pra_bank_write_buffer.v pra_clock_gate.v
WRITE_BUFFER_BENCH := tests/models/ICGx1_ASAP7_75t_R.v tests/write_buffer_tb.sv
WRITE_BUFFER_FAULT := tests/cases/write_buffer/key_0_bit_11.patch

# $(call write_buffer_run,RTL_FOLDER,LOG)
write_buffer_run = $(call simulate,$(addprefix $(1)/,$(WRITE_BUFFER_RTL)) $(WRITE_BUFFER_BENCH),write_buffer_tb,$(2))

write-buffer-test:
	@mkdir -p $(WRITE_BUFFER_BUILD)
	@$(call write_buffer_run,rtl,$(WRITE_BUFFER_BUILD)/write_buffer.log); \
	    status=$$?; grep -m 5 '^WRITE BUFFER' $(WRITE_BUFFER_BUILD)/write_buffer.log || tail -n 20 $(WRITE_BUFFER_BUILD)/write_buffer.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^WRITE BUFFER PASS' $(WRITE_BUFFER_BUILD)/write_buffer.log; \
	    then echo "write buffer test failed, see $(WRITE_BUFFER_BUILD)/write_buffer.log"; exit 1; fi

# Lane 0's hit compare of record position 30 blind to key bit 11 (the
# grade's mutant 25) must fail the test.
write-buffer-test-bad:
	@rm -rf $(WRITE_BUFFER_BUILD)/bad && mkdir -p $(WRITE_BUFFER_BUILD)/bad && cp -r rtl $(WRITE_BUFFER_BUILD)/bad/
	@patch -s -p1 -d $(WRITE_BUFFER_BUILD)/bad < $(WRITE_BUFFER_FAULT)
	@$(call write_buffer_run,$(WRITE_BUFFER_BUILD)/bad/rtl,$(WRITE_BUFFER_BUILD)/bad/write_buffer.log); \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^WRITE BUFFER FAIL' $(WRITE_BUFFER_BUILD)/bad/write_buffer.log; \
	    then grep -m 1 '^WRITE BUFFER FAIL' $(WRITE_BUFFER_BUILD)/bad/write_buffer.log; \
	         echo "write buffer test failed on the planted fault, as it must"; \
	    else tail -n 20 $(WRITE_BUFFER_BUILD)/bad/write_buffer.log; \
	         echo "write buffer test passed a planted fault"; exit 1; fi
