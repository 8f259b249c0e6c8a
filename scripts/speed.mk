# SPEED PATHS
# Worst endpoints of a placed or clocked stage at one grade, by unit, at the
# clock gate enables and at the SRAM inputs. Reads the stage, never builds it.
SPEED_STAGE ?= 4_3_cts_repair
SPEED_GRADE ?= 83
SPEED_OUT   ?= $(SKY)/speed_$(SPEED_STAGE)_$(SPEED_GRADE).txt

.PHONY: speed-paths
speed-paths:
	SPEED_DATABASE=$(SKY)/$(SPEED_STAGE).odb SPEED_SDC=constraints/func_$(SPEED_GRADE).sdc SPEED_OUT=$(SPEED_OUT) \
	    $(call layout,scripts/speed_paths.tcl,$(SPEED_OUT:.txt=.log))
	head -12 $(SPEED_OUT)
