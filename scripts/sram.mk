# SRAM PIN TIMING
# Setup at ss and hold at ff at the SRAM pins of the final layout, which is
# read and never rebuilt. Every SRAM input is held to 0.5 ns of slew at ss, tt
# and ff, and the target fails above it. It failed on a copy of the layout
# whose u_pred.u_mem_top.u_sram0/addr0[6] had a weaker driver and 0.572 ns.
SRAM_LAYOUT  ?= $(SKY)/$(FINAL)
SRAM_BUILD   ?= build/sram_pins
SRAM_CORNERS ?= slow typical fast
SRAM_TABLE   ?= $(SRAM_BUILD)/sram_pins.txt
SRAM_SDC     ?= constraints/func_83.sdc

# sram-report reads the layout at 12.0 ns, sram-report-75 at 13.33 ns and
# sram-report-90 at 11.11 ns.
.PHONY: sram-report sram-report-75 sram-report-90
sram-report: PNR_THREADS := 4
sram-report:
	@mkdir -p $(SRAM_BUILD)
	sha256sum $(SRAM_LAYOUT).odb $(foreach corner,$(SRAM_CORNERS),$(SRAM_LAYOUT)_$(corner).spef) > $(SRAM_BUILD)/inputs.sha256
	SRAM_LAYOUT=$(SRAM_LAYOUT) SRAM_CORNERS='$(SRAM_CORNERS)' SRAM_TABLE=$(SRAM_TABLE) SRAM_SDC=$(SRAM_SDC) \
	    $(call layout,scripts/sram_pins.tcl,$(SRAM_BUILD)/sram_pins.log)
	cat $(SRAM_TABLE)

sram-report-75:
	$(MAKE) sram-report SRAM_SDC=constraints/func_75.sdc SRAM_BUILD=build/sram_pins_75

sram-report-90:
	$(MAKE) sram-report SRAM_SDC=constraints/func_90.sdc SRAM_BUILD=build/sram_pins_90
