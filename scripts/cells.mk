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
# Placed cells by unit and by cause, for a layout against release 5.0. The
# reference is the copy of release 5.0 that make release-5.0 builds by its
# own Makefile, whose stage databases the table reads, so it needs no build
# of its own. A table against release 4.0 or 3.0 takes
# CELLS_REFERENCE_BUILD=$(RELEASE_40_BUILD) after make release-4.0, or
# $(RELEASE_30_BUILD) after make release-3.0.
CELLS_REFERENCE_BUILD ?= $(RELEASE_50_BUILD)

.PHONY: cell-reference cell-reference-2.0 cell-table
cell-reference: release-5.0

# The release 2.0 base built again at the repair margins of release 1.3, the
# reference of release 3.0. A table against it takes
# CELLS_REFERENCE_BUILD=$(CELLS_REFERENCE_20)/source/build/puffin_vld.
CELLS_REFERENCE_20_COMMIT := ae25f15
CELLS_REFERENCE_20        := build/cells_ref20

cell-reference-2.0: $(CELLS_REFERENCE_20)/source/build/puffin_vld/6_final.odb

# Both margins go from 0.1 and 0 to 0.3 ns. The copy must differ from its
# commit in exactly these two lines, or the sed missed its mark.
$(CELLS_REFERENCE_20)/source/build/puffin_vld/6_final.odb:
	rm -rf $(CELLS_REFERENCE_20)/source && mkdir -p $(CELLS_REFERENCE_20)/source
	git archive $(CELLS_REFERENCE_20_COMMIT) | tar -x -C $(CELLS_REFERENCE_20)/source
	sed -i -e 's/^set place_setup_margin 0\.1$$/set place_setup_margin 0.3/' \
	    -e 's/^set tree_setup_margin 0\.0$$/set tree_setup_margin 0.3/' $(CELLS_REFERENCE_20)/source/flow/config.tcl
	git show $(CELLS_REFERENCE_20_COMMIT):flow/config.tcl | diff - $(CELLS_REFERENCE_20)/source/flow/config.tcl \
	    | grep '^[<>]' > $(CELLS_REFERENCE_20)/margins.diff || true
	printf '%s\n' '< set place_setup_margin 0.1' '< set tree_setup_margin 0.0' \
	    '> set place_setup_margin 0.3' '> set tree_setup_margin 0.3' | cmp -s - $(CELLS_REFERENCE_20)/margins.diff \
	    || { echo "margins: the copy must differ from $(CELLS_REFERENCE_20_COMMIT) in the two margin lines alone"; \
	         cat $(CELLS_REFERENCE_20)/margins.diff; exit 1; }
	env -u MAKEFLAGS make -C $(CELLS_REFERENCE_20)/source PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    build/puffin_vld/6_final.odb > $(CELLS_REFERENCE_20)/build.log 2>&1 \
	    || { tail -30 $(CELLS_REFERENCE_20)/build.log; exit 1; }

# The table reads the stage databases of both folders, from the floorplan to
# CELL_TABLE_STAGE, and never builds one. A dump is made again only when its
# database is newer. Each dump folder names the layout folder it holds, and
# is emptied when another folder takes its place, because two layout folders
# often share a name (puffin_vld) and a dump of one may be newer than the
# databases of the other.
CELL_TABLE_FROM   ?= $(SKY)
CELL_TABLE_STAGE  ?= 6_final
CELL_TABLE_OUT    ?= build/cells/table
CELL_TABLE_NAME   := $(notdir $(CELL_TABLE_FROM))
CELL_TABLE_STAGES := $(shell echo " $(CELLS_STAGES) " | sed -n 's/^ \(.* $(CELL_TABLE_STAGE)\) .*/\1/p')

define cell_dumps
	@folder=$$(realpath -m $(1)); test "$$(cat $(2)/source 2>/dev/null)" = "$$folder" \
	    || { rm -rf $(2) && mkdir -p $(2) && echo "$$folder" > $(2)/source; }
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
