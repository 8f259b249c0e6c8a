# CELL BREAKDOWN
# Cells of every stage database by kind, and the change each stage made.
# The tables go to build/cells/, never beside the databases, and nothing
# here rebuilds a stage: a missing database stops the target.
CELLS_FROM   ?= $(SKY)
CELLS_OUT    ?= build/cells/$(notdir $(CELLS_FROM))
CELLS_TIMED  ?= $(FINAL)
CELLS_STAGES ?= 2_1_floorplan 2_2_tapcell 2_3_pdn 2_4_scan_swap 3_1_place_initial 3_2_scan_stitch \
                3_3_place_global 3_4_repair 3_5_place_detail 4_1_cts 4_2_spares 4_3_cts_repair 5_1_grt \
                5_2_route 5_3_eco 5_4_fill 6_final

.PHONY: cell-breakdown
cell-breakdown:
	@mkdir -p $(CELLS_OUT)
	for stage in $(CELLS_STAGES); do \
	    test -f $(CELLS_FROM)/$$stage.odb || { echo "no database $(CELLS_FROM)/$$stage.odb"; exit 1; }; \
	    timed=0; test $$stage = $(CELLS_TIMED) && timed=1; \
	    BUILD=$(CELLS_FROM) CELLS_FROM=$(CELLS_FROM) CELLS_OUT=$(CELLS_OUT) CELLS_STAGE=$$stage CELLS_TIMING=$$timed \
	        $(call layout,flow/cell_breakdown.tcl,$(CELLS_OUT)/$$stage.log); \
	done
	python3 flow/cell_breakdown.py --tables $(CELLS_OUT) --idle --kinds $(CELLS_OUT)/kinds.tsv \
	    $(CELLS_STAGES) > $(CELLS_OUT)/cell_breakdown.txt
	cat $(CELLS_OUT)/cell_breakdown.txt
