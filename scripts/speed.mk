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

# WORKLIST
# Endpoints of a sign-off at one period that fall short of their line at a
# shorter one. WORKLIST_TABLE is the setup corner's timing table of that run,
# by default the slack check of release 4.0 at 12.0 ns run in its own copy
# (cd build/release_4_0/source and signoff run signoff/puffin_vld_83.toml
# --only slack).
WORKLIST_TABLE  ?= build/release_4_0/source/build/signoff/puffin_vld_83/timing/func/ss_100C_1v60/sta.tsv
WORKLIST_NAME   ?= the release 4.0 sign-off at 12.0 ns
WORKLIST_BUDGET := --budget stream=5.41,5.01 --budget command=6.04,5.59 \
                   --budget result=4.78,4.42 --budget coefficients=6.04,5.59

.PHONY: worklist
worklist:
	python3 scripts/worklist.py $(WORKLIST_TABLE) --name "$(WORKLIST_NAME)" \
	    --period 12.0 --target 11.11 --keep 0.56 $(WORKLIST_BUDGET) --groups 8
