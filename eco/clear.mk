# RELEASE 2.1: READ-AND-CLEAR ECO
# The RTL, model, cases and benches of release 2.0 stay as released. Their
# changes are patches, applied here to a copy under build/, from which the
# ECO's synthesis, benches and checks read. The model's tables go along
# unchanged.
CLEAR_COPY      := build/clear_eco
CLEAR_SKY       := build/puffin_vld_clear_eco
CLEAR_IHP       := build/puffin_vld_ihp_clear_eco
CLEAR_PATCHES   := $(sort $(wildcard eco/clear_*.patch))
CLEAR_SOURCES    = $(shell find rtl model tests tb tables -type f ! -name '*.pyc' | sort)
CLEAR_SKY_LISTS := $(CLEAR_COPY)/rtl/common.f $(CLEAR_COPY)/rtl/sky130/kit.f
CLEAR_IHP_LISTS := $(CLEAR_COPY)/rtl/common.f $(CLEAR_COPY)/rtl/ihp/kit.f

# The layout netlist of the ECO, which the checks below read and never
# build. CLEAR_NETLIST=build/puffin_vld/6_final.v points them at the base.
CLEAR_NETLIST ?= $(SKY)/$(FINAL).v

.PHONY: patched-clear
patched-clear: $(CLEAR_COPY)/done

# PATCHED COPY
# The patches go on in sorted order, and a hunk that does not apply exactly,
# without fuzz, stops the build.
$(CLEAR_COPY)/done.sum: FORCE
	$(call sum_of,$(CLEAR_SOURCES) $(CLEAR_PATCHES) eco/clear.mk,$(CLEAR_PATCHES))

$(CLEAR_COPY)/done: $(CLEAR_COPY)/done.sum
	rm -rf $(CLEAR_COPY).new && mkdir -p $(CLEAR_COPY).new
	cp -r rtl model tests tb tables $(CLEAR_COPY).new/
	find $(CLEAR_COPY).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(CLEAR_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(CLEAR_COPY).new < $$patch || exit 1; \
	done
	for list in rtl/common.f rtl/sky130/kit.f rtl/ihp/kit.f; do \
	    sed 's|^rtl/|$(CLEAR_COPY)/rtl/|' $$list > $(CLEAR_COPY).new/$$list || exit 1; \
	done
	rm -rf $(CLEAR_COPY)/rtl $(CLEAR_COPY)/model $(CLEAR_COPY)/tests $(CLEAR_COPY)/tb $(CLEAR_COPY)/tables
	mkdir -p $(CLEAR_COPY)
	mv $(CLEAR_COPY).new/* $(CLEAR_COPY)/ && rmdir $(CLEAR_COPY).new
	cp $(CLEAR_COPY)/done.sum $@

# SYNTHESIS OF THE PATCHED COPY
# The flow's settings, with the patched file lists.
CLEAR_SKY_SYNTH := $(subst SYNTH_FILELISTS='$(SKY_LISTS)',SYNTH_FILELISTS='$(CLEAR_SKY_LISTS)',$(SKY_SYNTH))
CLEAR_IHP_SYNTH := $(subst SYNTH_FILELISTS='$(IHP_LISTS)',SYNTH_FILELISTS='$(CLEAR_IHP_LISTS)',$(IHP_SYNTH))

.PHONY: synth-clear synth-clear-ihp
synth-clear: $(CLEAR_SKY)/1_synth.v
synth-clear-ihp: $(CLEAR_IHP)/1_synth.v

# The sums take the patched RTL of each kit alone, so a change of the
# benches or the model does not synthesize again.
$(CLEAR_SKY)/1_synth.sum: $(CLEAR_COPY)/done FORCE
	$(call sum_of,$(CLEAR_SKY_LISTS) $(shell cat $(CLEAR_SKY_LISTS) 2> /dev/null) $(SDC) tools/synth.tcl tools/tools.mk,$(CLEAR_SKY_SYNTH))

$(CLEAR_SKY)/1_synth.v: $(CLEAR_SKY)/1_synth.sum
	$(call synthesize,$(CLEAR_SKY),$(CLEAR_SKY_SYNTH))
	python3 flow/cell_counts.py $(CLEAR_SKY)/synth_cells_by_unit.rpt > $(CLEAR_SKY)/synth_counts.txt
	$(call revision_ties,$@)

$(CLEAR_IHP)/1_synth.sum: $(CLEAR_COPY)/done FORCE
	$(call sum_of,$(CLEAR_IHP_LISTS) $(shell cat $(CLEAR_IHP_LISTS) 2> /dev/null) $(SDC) tools/synth.tcl tools/tools.mk,$(CLEAR_IHP_SYNTH))

$(CLEAR_IHP)/1_synth.v: $(CLEAR_IHP)/1_synth.sum
	$(call synthesize,$(CLEAR_IHP),$(CLEAR_IHP_SYNTH))
	python3 flow/cell_counts.py $(CLEAR_IHP)/synth_cells_by_unit.rpt > $(CLEAR_IHP)/synth_counts.txt

# REVISION TIE CELLS
# The metal change of the ID byte needs all eight tie cells of the sky130
# wrapper in the netlist, as in the release 2.0 synthesis. A netlist that
# lost one is moved aside, so that the next make synthesizes again.
define revision_ties
	@cells=$$(grep -c -E '^ *sky130_fd_sc_hd__conb_1 \\u_apb\.u_revision\.u_bit[0-7] ' $(1)); \
	if [ "$$cells" = 8 ]; then \
	    echo "$(1): 8 revision tie cells"; \
	else \
	    echo "$(1): $$cells revision tie cells, expected 8"; mv $(1) $(1).bad; exit 1; \
	fi
endef

# IHP REFERENCE OF RELEASE 2.1
.PHONY: signoff-ihp-clear
$(CLEAR_IHP)/1_synth.def: $(CLEAR_IHP)/1_synth.v scripts/ihp_def.tcl
	IHP_DEF_LEFS='$(IHP_DEF_LEFS)' IHP_DEF_NETLIST=$< IHP_DEF_TOP=$(TOP) IHP_DEF_OUT=$@ \
	    $(call check_layout,scripts/ihp_def.tcl,$(CLEAR_IHP)/1_synth_def.log)

signoff-ihp-clear: $(CLEAR_IHP)/1_synth.def $(CLEAR_COPY)/done
	signoff run signoff/puffin_vld_ihp_clear_eco.toml --only $(IHP_SIGNOFF_CHECKS) -j $(IHP_SIGNOFF_JOBS) \
	    --out build/signoff_clear_ihp

# EQUIVALENCE
# The layout netlist of the ECO, with its scan chains, against the patched
# RTL, with the hints of the patched synthesis.
.PHONY: clear-equiv
clear-equiv: $(CLEAR_SKY)/1_synth.v
	@test -f $(CLEAR_NETLIST) || { echo "clear-equiv: no layout netlist $(CLEAR_NETLIST)"; exit 1; }
	$(call equivalence,$(realpath build)/puffin_vld_clear_eco/equiv,$(TOP),$(CLEAR_NETLIST),$(CLEAR_SKY_LISTS),$(SKY_LIBS),$(CLEAR_SKY)/hints)

# OWN CHECKS OF RELEASE 2.1
# The four-state check on the patched benches, with the patched RTL and its
# synthesized netlist, and the IHP comparison with the patched bench on the
# layout netlist and the IHP synthesis of the patched RTL. The four-state
# check does not read the layout netlist, whose scan outputs follow chain
# flops without reset and are unknown after reset. The layout netlist is
# given to make as an old file, so that the check never rebuilds the layout.
CLEAR_CHECKS = CHECKS=build/clear_eco_checks CHECK_RTL_LISTS='$(CLEAR_SKY_LISTS)' \
    CHECK_XNETLIST=$(CLEAR_SKY)/1_synth.v CHECK_XBENCH=$(CLEAR_COPY)/tb/puffin_vld_xcheck_tb.sv \
    CHECK_SYNTH=$(CLEAR_NETLIST) CHECK_IHP_SYNTH=$(CLEAR_IHP)/1_synth.v \
    CHECK_BENCH=$(CLEAR_COPY)/tb/puffin_vld_tb.sv

.PHONY: clear-checks
clear-checks: $(CLEAR_COPY)/done $(CLEAR_SKY)/1_synth.v $(CLEAR_IHP)/1_synth.v
	@test -f $(CLEAR_NETLIST) || { echo "clear-checks: no layout netlist $(CLEAR_NETLIST)"; exit 1; }
	$(MAKE) -o $(CLEAR_NETLIST) xcheck compare-ihp $(CLEAR_CHECKS)

# The port record and the spare report read the release's netlists and the
# spares that the ECO took.
RECORD_SKY_SYNTH   := $(CLEAR_SKY)/1_synth.v
RECORD_IHP_SYNTH   := $(CLEAR_IHP)/1_synth.v
RECORD_SPARES_USED := $(SKY)/7_1_clear_eco/spares_used.txt
SPARE_USED         := $(SKY)/7_1_clear_eco/spares_used.txt

# MODEL TESTS AND BENCH OF THE PATCHED COPY
.PHONY: test-model-clear bench-clear
test-model-clear: patched-clear
	cd $(CLEAR_COPY) && python3 -m pytest -q -p no:cacheprovider tests

bench-clear: patched-clear
	signoff run signoff/puffin_vld_clear_eco.toml --only $(CI_BENCH_CHECKS) -j 8 --out build/signoff_clear_bench
