# TIMING EXCEPTIONS
# Reads a routed layout and never rebuilds it.
EXCEPTION_BUILD  := build/exceptions
EXCEPTION_LAYOUT ?= build/puffin_vld
EXCEPTION_MODES  := func shift
EXCEPTION_TABLE  := $(EXCEPTION_BUILD)/exceptions.txt

# $(1): mode
define exception_mode
	BUILD=$(EXCEPTION_LAYOUT) EXCEPTION_MODE=$(1) EXCEPTION_TABLE=$(EXCEPTION_BUILD)/exceptions_$(1).txt \
	    $(call layout,scripts/exceptions.tcl,$(EXCEPTION_BUILD)/exceptions_$(1).log)
endef

.PHONY: exception-report
exception-report: PNR_THREADS := 4
exception-report:
	@mkdir -p $(EXCEPTION_BUILD)
	rm -f $(EXCEPTION_TABLE) $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_BUILD)/exceptions_$(mode).txt)
	sha256sum $(EXCEPTION_LAYOUT)/6_final.odb $(EXCEPTION_LAYOUT)/6_final_slow.spef \
	    $(EXCEPTION_LAYOUT)/6_final_fast.spef $(SDC_FILES) > $(EXCEPTION_BUILD)/inputs.sha256
	$(call exception_mode,func)
	$(call exception_mode,shift)
	cat $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_BUILD)/exceptions_$(mode).txt) > $(EXCEPTION_TABLE)
	cat $(EXCEPTION_TABLE)
