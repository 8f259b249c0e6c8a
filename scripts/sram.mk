# SRAM PIN TIMING
# Reads the routed layout in build/puffin_vld and never rebuilds it.
SRAM_BUILD   := build/sram_pins
SRAM_CORNERS ?= slow fast
SRAM_TABLE   ?= $(SRAM_BUILD)/sram_pins.txt

.PHONY: sram-report
sram-report: PNR_THREADS := 4
sram-report:
	@mkdir -p $(SRAM_BUILD)
	sha256sum $(SKY)/6_final.odb $(foreach corner,$(SRAM_CORNERS),$(SKY)/6_final_$(corner).spef) > $(SRAM_BUILD)/inputs.sha256
	SRAM_CORNERS='$(SRAM_CORNERS)' SRAM_TABLE=$(SRAM_TABLE) $(call layout,scripts/sram_pins.tcl,$(SRAM_BUILD)/sram_pins.log)
	cat $(SRAM_TABLE)
