# RELEASE 2.1: METAL-ONLY ECO ON RELEASE 2.0
# The edit is made in a scratch router session on the routed 2.0 DEF. Every
# cell and every net outside the edit is held, only the edited nets are
# routed, and their wiring is spliced into the base DEF as 7_final.def.
ECO      ?= $(SKY)/7_1_clear_eco
ECO_BASE ?= $(SKY)/6_final.def
ECO_EDIT := eco/clear_edit.tcl

.PHONY: eco-clear eco-base-moved eco-paths

# BASE
# The ECO starts only from the DEF of the release 2.0 build, whose sum is
# committed beside the stage.
$(ECO)/base.ok: $(ECO_BASE) eco/base_2_0.sha256
	@mkdir -p $(ECO)
	@found=$$(sha256sum < $(ECO_BASE) | cut -d' ' -f1); released=$$(cut -d' ' -f1 eco/base_2_0.sha256); \
	if [ "$$found" != "$$released" ]; then \
	    echo "eco: $(ECO_BASE) is not the release 2.0 DEF (sha256 $$found, released $$released)"; exit 1; fi
	cp eco/base_2_0.sha256 $@

$(ECO)/rects.txt: $(ECO)/base.ok eco/def_rects.py eco/def_text.py
	python3 eco/def_rects.py $(ECO_BASE) -o $@

# EDIT AND ROUTE
$(ECO)/route.sum: $(ECO)/rects.txt FORCE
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
	tail -3 $@

# FINAL
# The base has no antenna fault, so the ECO may have none.
$(ECO)/base_marks.txt: $(ECO)/base.ok eco/base_marks.tcl
	MARKS=$@ $(call layout,eco/base_marks.tcl,$(ECO)/base_marks.log)
	grep -c . $@

$(SKY)/7_final.odb: $(SKY)/7_final.def $(ECO)/moved.txt $(ECO)/base_marks.txt eco/clear_final.tcl eco/open_def.tcl flow/report.tcl
	MARKS=$(ECO)/base_marks.txt $(call layout,eco/clear_final.tcl,$(SKY)/7_final.log)
	grep '^eco:' $(SKY)/7_final.log
	grep -q 'Found 0 net violations' $(SKY)/7_final.log || { grep ANT- $(SKY)/7_final.log; exit 1; }
	cat $(SKY)/7_final_summary.txt

$(SKY)/7_final.v $(SKY)/7_final.sdc $(SKY)/7_final_slow.spef $(SKY)/7_final_fast.spef: $(SKY)/7_final.odb

eco-clear: $(SKY)/7_final.gds $(SKY)/7_final.png

# CHANGED REGISTERS
# Slack at the gap_max registers before and after, each on its own
# extraction.
$(ECO)/paths_before.md: $(ECO)/base.ok eco/clear_paths.tcl eco/open_def.tcl
	PATHS_DEF=$(ECO_BASE) PATHS_SPEF=$(SKY)/6_final PATHS_TABLE=$@ \
	    $(call layout,eco/clear_paths.tcl,$(ECO)/paths_before.log)

$(ECO)/paths_after.md: $(SKY)/7_final.odb eco/clear_paths.tcl eco/open_def.tcl
	PATHS_DEF=$(SKY)/7_final.def PATHS_SPEF=$(SKY)/7_final PATHS_TABLE=$@ \
	    $(call layout,eco/clear_paths.tcl,$(ECO)/paths_after.log)

eco-paths: $(ECO)/paths_before.md $(ECO)/paths_after.md
	cat $^

# BASE CHECK ON A MOVED CELL
# The stage must stop on a copy of the base in which one cell stands one
# site to the east.
ECO_MOVED := build/eco_base_moved

eco-base-moved: $(ECO_BASE)
	rm -rf $(ECO_MOVED) && mkdir -p $(ECO_MOVED)
	awk '!done && /^    - u_ctl\._0948_ / { $$7 = $$7 + 460; done = 1 } { print }' $(ECO_BASE) > $(ECO_MOVED)/6_final.def
	diff $(ECO_BASE) $(ECO_MOVED)/6_final.def | grep -c '^>' | grep -qx 1
	if $(MAKE) --no-print-directory $(ECO_MOVED)/eco/route.def ECO=$(ECO_MOVED)/eco ECO_BASE=$(ECO_MOVED)/6_final.def \
	    > $(ECO_MOVED)/stage.log 2>&1; then echo "the stage ran on a moved cell"; exit 1; fi
	grep '^eco: ' $(ECO_MOVED)/stage.log
	test ! -e $(ECO_MOVED)/eco/route.def
