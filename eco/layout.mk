# RELEASE 6.1: METAL-ONLY ECO ON RELEASE 6.0
# The edit is made in a scratch router session on the routed 6.0 DEF, which
# make release-6.0 builds from its commit. Every cell and every net outside
# the edit is held, only the edited nets are routed, and their wiring is
# spliced into the base DEF as 7_final.def. ECO (the stage folder) is set
# in the Makefile, ahead of the checks that read its lists.
ECO_BASE        ?= $(RELEASE_60)/6_final.def
ECO_BASE_BUILD  ?= $(RELEASE_60_BUILD)
ECO_BASE_SHA256 := $(RELEASE_60_SHA256)
ECO_EDIT        := eco/revision_edit.tcl

.PHONY: eco eco-base-moved

# BASE
# The ECO starts only from the release 6.0 DEF.
$(ECO)/base.ok: $(ECO_BASE)
	@mkdir -p $(ECO)
	@found=$$(sha256sum < $(ECO_BASE) | cut -d' ' -f1); \
	if [ "$$found" != "$(ECO_BASE_SHA256)" ]; then \
	    echo "eco: $(ECO_BASE) is not the release 6.0 DEF (sha256 $$found, released $(ECO_BASE_SHA256))"; exit 1; fi
	echo "$(ECO_BASE_SHA256)  6_final.def" > $@

$(ECO)/rects.txt: $(ECO)/base.ok eco/def_rects.py eco/def_text.py
	python3 eco/def_rects.py $(ECO_BASE) -o $@

# The spare plan, the scan chains and the floorplan's utilization of the
# base stay those of the layout, since the edit moves no cell; the spare
# report and the floorplan check read them beside it.
ECO_BASE_FILES := spares.txt scan_chains.txt 2_4_utilization.txt

$(addprefix $(SKY)/,$(ECO_BASE_FILES)): $(SKY)/%: $(ECO)/base.ok
	cp $(ECO_BASE_BUILD)/$* $@

# EDIT AND ROUTE
$(ECO)/route.sum: $(ECO)/rects.txt $(SKY)/views/done FORCE
	$(call sum_of,$(ECO)/base.ok $(ECO)/rects.txt $(ECO_EDIT) eco/metal_route.tcl flow/config.tcl tools/tools.mk $(SKY)/views/done,$(ECO_BASE))

$(ECO)/route.def: $(ECO)/route.sum $(ECO)/rects.txt
	METAL_BASE=$(ECO_BASE) METAL_VIEWS=$(SKY)/views METAL_RECTS=$(ECO)/rects.txt METAL_OUT=$(ECO) \
	    METAL_EDIT=$(ECO_EDIT) $(call layout,eco/metal_route.tcl,$(ECO)/route.log)
	grep '^metal:' $(ECO)/route.log

$(ECO)/edited_nets.txt $(ECO)/spares_used.txt: $(ECO)/route.def

# SPLICE
$(SKY)/7_final.def: $(ECO)/route.def eco/splice_def.py eco/def_text.py
	python3 eco/splice_def.py --base $(ECO_BASE) --route $< --nets $(ECO)/edited_nets.txt \
	    --drc $(ECO)/route_drc.rpt -o $@.new
	mv $@.new $@

# Every section but the nets as in the base, and no net changed outside the
# edit.
$(ECO)/moved.txt: $(SKY)/7_final.def eco/def_diff.py eco/def_text.py
	python3 eco/def_diff.py --base $(ECO_BASE) --edit $< --edited $(ECO)/edited_nets.txt > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# FINAL
# The base has no antenna fault, so the ECO may have none.
$(ECO)/base_marks.txt: $(ECO)/base.ok eco/base_marks.tcl
	BUILD=$(ECO_BASE_BUILD) MARKS=$@ $(call layout,eco/base_marks.tcl,$(ECO)/base_marks.log)
	grep -c . $@

$(SKY)/7_final.odb: $(SKY)/7_final.def $(ECO)/moved.txt $(ECO)/base_marks.txt $(addprefix $(SKY)/,$(ECO_BASE_FILES)) \
    eco/final.tcl eco/open_def.tcl flow/report.tcl
	MARKS=$(ECO)/base_marks.txt $(call layout,eco/final.tcl,$(SKY)/7_final.log)
	grep '^eco:' $(SKY)/7_final.log
	grep -q 'Found 0 net violations' $(SKY)/7_final.log || { grep ANT- $(SKY)/7_final.log; exit 1; }
	cat $(SKY)/7_final_summary.txt

$(SKY)/7_final.v $(SKY)/7_final.sdc $(SKY)/7_final_slow.spef $(SKY)/7_final_typical.spef $(SKY)/7_final_fast.spef: $(SKY)/7_final.odb

eco: $(SKY)/7_final.gds $(SKY)/7_final.png

# BASE CHECK ON A MOVED CELL
# The stage must stop on a copy of the base in which one cell, the tie cell
# of bit 0, stands one site to the east.
ECO_MOVED := build/eco_base_moved

eco-base-moved: $(ECO_BASE)
	rm -rf $(ECO_MOVED) && mkdir -p $(ECO_MOVED)
	awk '!done && /^    - u_apb\.u_revision\.u_bit0 / { $$7 = $$7 + 460; done = 1 } { print }' $(ECO_BASE) > $(ECO_MOVED)/6_final.def
	diff $(ECO_BASE) $(ECO_MOVED)/6_final.def | grep -c '^>' | grep -qx 1
	if $(MAKE) --no-print-directory $(ECO_MOVED)/eco/route.def ECO=$(ECO_MOVED)/eco ECO_BASE=$(ECO_MOVED)/6_final.def \
	    > $(ECO_MOVED)/stage.log 2>&1; then echo "the stage ran on a moved cell"; exit 1; fi
	grep '^eco: ' $(ECO_MOVED)/stage.log
	test ! -e $(ECO_MOVED)/eco/route.def
