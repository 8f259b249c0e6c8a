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

# CELL TABLE
# Placed cells by unit and by cause, for a layout against the release 2.0
# base built again at the repair margins of release 1.3. The reference has
# its own Makefile in a copy of its commit, so that it never touches $(SKY).
CELLS_REFERENCE_COMMIT := ae25f15
CELLS_REFERENCE        := build/cells_ref20
CELLS_REFERENCE_BUILD  ?= $(CELLS_REFERENCE)/source/build/puffin_vld

.PHONY: cell-reference cell-table
cell-reference: $(CELLS_REFERENCE)/source/build/puffin_vld/6_final.odb

# Both margins go from 0.1 and 0 to 0.3 ns. The copy must differ from its
# commit in exactly these two lines, or the sed missed its mark.
$(CELLS_REFERENCE)/source/build/puffin_vld/6_final.odb:
	rm -rf $(CELLS_REFERENCE)/source && mkdir -p $(CELLS_REFERENCE)/source
	git archive $(CELLS_REFERENCE_COMMIT) | tar -x -C $(CELLS_REFERENCE)/source
	sed -i -e 's/^set place_setup_margin 0\.1$$/set place_setup_margin 0.3/' \
	    -e 's/^set tree_setup_margin 0\.0$$/set tree_setup_margin 0.3/' $(CELLS_REFERENCE)/source/flow/config.tcl
	git show $(CELLS_REFERENCE_COMMIT):flow/config.tcl | diff - $(CELLS_REFERENCE)/source/flow/config.tcl \
	    | grep '^[<>]' > $(CELLS_REFERENCE)/margins.diff || true
	printf '%s\n' '< set place_setup_margin 0.1' '< set tree_setup_margin 0.0' \
	    '> set place_setup_margin 0.3' '> set tree_setup_margin 0.3' | cmp -s - $(CELLS_REFERENCE)/margins.diff \
	    || { echo "margins: the copy must differ from $(CELLS_REFERENCE_COMMIT) in the two margin lines alone"; \
	         cat $(CELLS_REFERENCE)/margins.diff; exit 1; }
	env -u MAKEFLAGS $(MAKE) -C $(CELLS_REFERENCE)/source PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    build/puffin_vld/6_final.odb > $(CELLS_REFERENCE)/build.log 2>&1 \
	    || { tail -30 $(CELLS_REFERENCE)/build.log; exit 1; }

# The table reads the stage databases of both folders, from the floorplan to
# CELL_TABLE_STAGE, and never builds one. A dump is made again only when its
# database is newer.
CELL_TABLE_FROM   ?= $(SKY)
CELL_TABLE_STAGE  ?= 6_final
CELL_TABLE_OUT    ?= build/cells/table
CELL_TABLE_NAME   := $(notdir $(CELL_TABLE_FROM))
CELL_TABLE_STAGES := $(shell echo " $(CELLS_STAGES) " | sed -n 's/^ \(.* $(CELL_TABLE_STAGE)\) .*/\1/p')

define cell_dumps
	@mkdir -p $(2)
	for stage in $(CELL_TABLE_STAGES); do \
	    test -f $(1)/$$stage.odb || { echo "cell table: no database $(1)/$$stage.odb"; exit 1; }; \
	    test $(2)/$$stage.tsv -nt $(1)/$$stage.odb && continue; \
	    CELLS_FROM=$(1) CELLS_OUT=$(2) CELLS_STAGE=$$stage $(call layout,scripts/cell_table.tcl,$(2)/$$stage.log); \
	done
endef

cell-table:
	@test -n "$(CELL_TABLE_STAGES)" || { echo "cell table: $(CELL_TABLE_STAGE) is not a stage"; exit 1; }
	$(call cell_dumps,$(CELLS_REFERENCE_BUILD),$(CELL_TABLE_OUT)/reference)
	$(call cell_dumps,$(CELL_TABLE_FROM),$(CELL_TABLE_OUT)/$(CELL_TABLE_NAME))
	python3 scripts/cell_table.py --layout $(CELL_TABLE_FROM) --layout-dumps $(CELL_TABLE_OUT)/$(CELL_TABLE_NAME) \
	    --reference $(CELLS_REFERENCE_BUILD) --reference-dumps $(CELL_TABLE_OUT)/reference \
	    --cells $(CELL_TABLE_OUT)/$(CELL_TABLE_NAME)_$(CELL_TABLE_STAGE).tsv \
	    $(CELL_TABLE_STAGES) > $(CELL_TABLE_OUT)/$(CELL_TABLE_NAME)_$(CELL_TABLE_STAGE).rst.new
	mv $(CELL_TABLE_OUT)/$(CELL_TABLE_NAME)_$(CELL_TABLE_STAGE).rst.new $(CELL_TABLE_OUT)/$(CELL_TABLE_NAME)_$(CELL_TABLE_STAGE).rst
	cat $(CELL_TABLE_OUT)/$(CELL_TABLE_NAME)_$(CELL_TABLE_STAGE).rst
