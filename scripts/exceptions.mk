# TIMING EXCEPTIONS
# Reads a routed layout and never rebuilds it.
EXCEPTION_BUILD  := build/exceptions
EXCEPTION_LAYOUT ?= build/puffin_vld
EXCEPTION_MODES  := func shift
EXCEPTION_TABLE  := $(EXCEPTION_BUILD)/exceptions.txt

# $(1): mode
define exception_mode
	BUILD=$(EXCEPTION_LAYOUT) EXCEPTION_MODE=$(1) EXCEPTION_TABLE=$(EXCEPTION_BUILD)/exceptions_$(1).txt \
	    EXCEPTION_LINES=$(EXCEPTION_BUILD)/exceptions_$(1).lines \
	    $(call layout,scripts/exceptions.tcl,$(EXCEPTION_BUILD)/exceptions_$(1).log)
endef

.PHONY: exception-report
exception-report: PNR_THREADS := 4
exception-report:
	@mkdir -p $(EXCEPTION_BUILD)
	rm -f $(EXCEPTION_TABLE) $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_BUILD)/exceptions_$(mode).txt $(EXCEPTION_BUILD)/exceptions_$(mode).lines)
	sha256sum $(EXCEPTION_LAYOUT)/$(FINAL).odb $(EXCEPTION_LAYOUT)/$(FINAL)_slow.spef \
	    $(EXCEPTION_LAYOUT)/$(FINAL)_fast.spef $(SDC_FILES) > $(EXCEPTION_BUILD)/inputs.sha256
	$(call exception_mode,func)
	$(call exception_mode,shift)
	cat $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_BUILD)/exceptions_$(mode).txt) > $(EXCEPTION_TABLE)
# A line that runs in both modes counts once, and every mode must have left
# its row sum.
	awk '$$1 == "line" {kind[$$2] = $$3} $$1 == "rows" {rows += $$2; modes++} \
	    END {if (modes != $(words $(EXCEPTION_MODES))) exit 1; \
	         for (key in kind) {lines++; if (kind[key] == "set_case_analysis") cases++} \
	         printf "\nModes $(EXCEPTION_MODES) together\n"; \
	         printf "Exception lines run in some mode: %d, %d path exceptions and %d case analysis\n", lines, lines - cases, cases; \
	         printf "Row sums of both sides in every mode: %d\n", rows}' \
	    $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_BUILD)/exceptions_$(mode).lines) >> $(EXCEPTION_TABLE)
	cat $(EXCEPTION_TABLE)
