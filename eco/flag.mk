# RELEASE 1.3: FLAG ECO
# The RTL, model, cases and benches of release 1.2 stay as released. Their
# changes are patches, applied here to a copy under build/, from which the
# ECO's synthesis, benches and checks read. The model's tables go along
# unchanged.
FLAG_COPY    := build/flag_eco
FLAG_SKY     := build/puffin_vld_flag_eco
FLAG_IHP     := build/puffin_vld_ihp_flag_eco
FLAG_PATCHES := $(wildcard eco/flag_*.patch)
FLAG_SOURCES := $(shell find rtl model tests tb tables -type f ! -name '*.pyc' | sort)
FLAG_SKY_LISTS := $(FLAG_COPY)/rtl/common.f $(FLAG_COPY)/rtl/sky130/kit.f
FLAG_IHP_LISTS := $(FLAG_COPY)/rtl/common.f $(FLAG_COPY)/rtl/ihp/kit.f

.PHONY: patched
patched: $(FLAG_COPY)/done

# A hunk that does not apply exactly, without fuzz, stops the build.
$(FLAG_COPY)/done.sum: FORCE
	$(call sum_of,$(FLAG_SOURCES) $(FLAG_PATCHES),$(FLAG_PATCHES))

$(FLAG_COPY)/done: $(FLAG_COPY)/done.sum
	rm -rf $(FLAG_COPY).new && mkdir -p $(FLAG_COPY).new
	cp -r rtl model tests tb tables $(FLAG_COPY).new/
	find $(FLAG_COPY).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(FLAG_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(FLAG_COPY).new < $$patch || exit 1; \
	done
	for list in rtl/common.f rtl/sky130/kit.f rtl/ihp/kit.f; do \
	    sed 's|^rtl/|$(FLAG_COPY)/rtl/|' $$list > $(FLAG_COPY).new/$$list || exit 1; \
	done
	rm -rf $(FLAG_COPY)/rtl $(FLAG_COPY)/model $(FLAG_COPY)/tests $(FLAG_COPY)/tb $(FLAG_COPY)/tables
	mkdir -p $(FLAG_COPY)
	mv $(FLAG_COPY).new/* $(FLAG_COPY)/ && rmdir $(FLAG_COPY).new
	cp $(FLAG_COPY)/done.sum $@

# SYNTHESIS OF THE PATCHED COPY
# The flow's settings, with the patched file lists.
FLAG_SKY_SYNTH := $(subst SYNTH_FILELISTS='$(SKY_LISTS)',SYNTH_FILELISTS='$(FLAG_SKY_LISTS)',$(SKY_SYNTH))
FLAG_IHP_SYNTH := $(subst SYNTH_FILELISTS='$(IHP_LISTS)',SYNTH_FILELISTS='$(FLAG_IHP_LISTS)',$(IHP_SYNTH))

.PHONY: synth-flag synth-flag-ihp
synth-flag: $(FLAG_SKY)/1_synth.v
synth-flag-ihp: $(FLAG_IHP)/1_synth.v

# The sums take the patched RTL alone, so a change of the benches or the
# model does not synthesize again.
FLAG_RTL = $(sort $(wildcard $(FLAG_COPY)/rtl/*.v $(FLAG_COPY)/rtl/*/*.v $(FLAG_COPY)/rtl/*.f $(FLAG_COPY)/rtl/*/*.f))

$(FLAG_SKY)/1_synth.sum: $(FLAG_COPY)/done FORCE
	$(call sum_of,$(FLAG_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(FLAG_SKY_SYNTH))

$(FLAG_SKY)/1_synth.v: $(FLAG_SKY)/1_synth.sum
	$(call synthesize,$(FLAG_SKY),$(FLAG_SKY_SYNTH))
	python3 flow/cell_counts.py $(FLAG_SKY)/synth_cells_by_unit.rpt > $(FLAG_SKY)/synth_counts.txt

$(FLAG_IHP)/1_synth.sum: $(FLAG_COPY)/done FORCE
	$(call sum_of,$(FLAG_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(FLAG_IHP_SYNTH))

$(FLAG_IHP)/1_synth.v: $(FLAG_IHP)/1_synth.sum
	$(call synthesize,$(FLAG_IHP),$(FLAG_IHP_SYNTH))
	python3 flow/cell_counts.py $(FLAG_IHP)/synth_cells_by_unit.rpt > $(FLAG_IHP)/synth_counts.txt

# LAYOUT ECO
# The cones of the changed registers and gate enable, copied from the
# patched synthesis into the routed database of release 1.2.
$(SKY)/8_1_flag_cones.tcl: $(FLAG_SKY)/1_synth.v $(SKY)/1_synth.v eco/flag_cones.py
	python3 eco/flag_cones.py --netlist $(FLAG_SKY)/1_synth.v --registers $(FLAG_SKY)/synth_registers.tsv \
	    --released-registers $(SKY)/synth_registers.tsv \
	    --liberty $(SKY_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --out $@

$(eval $(call eco_stage,8_1_flag_eco,flag_eco,$(SKY)/7_final.odb $(SKY)/8_1_flag_cones.tcl))
$(eval $(call eco_stage,8_final,flag_final,$(SKY)/8_1_flag_eco.odb))

$(SKY)/8_final.def $(SKY)/8_final.v $(SKY)/8_final.sdc: $(SKY)/8_final.odb

$(SKY)/8_final.png: $(SKY)/8_final.odb flow/image.tcl
	IMAGE_DEF=$(SKY)/8_final.def IMAGE_PNG=$@ IMAGE_WIDTH=1000 $(call picture,flow/image.tcl,$(SKY)/8_final_image.log)

$(SKY)/8_final.gds: $(SKY)/8_final.odb flow/gds.py
	python3 flow/gds.py --def $(SKY)/8_final.def --top $(TOP) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--gds $(gds)) -o $@ > $(SKY)/8_final_gds.log 2>&1 \
	    || { tail -30 $(SKY)/8_final_gds.log; exit 1; }
	tail -1 $(SKY)/8_final_gds.log

.PHONY: flag-eco flag-frozen
flag-eco: $(SKY)/8_final.gds $(SKY)/8_final.png

# FROZEN CHECK BEFORE ROUTING
flag-frozen: $(SKY)/8_1_flag_eco.odb $(FLAG_COPY)/done
	signoff run signoff/puffin_vld_flag_eco.toml --only frozen -D final=8_1_flag_placed --out build/signoff_flag_placed

# IHP REFERENCE OF RELEASE 1.3
.PHONY: signoff-ihp-flag
$(FLAG_IHP)/1_synth.def: $(FLAG_IHP)/1_synth.v scripts/ihp_def.tcl
	IHP_DEF_LEFS='$(IHP_DEF_LEFS)' IHP_DEF_NETLIST=$< IHP_DEF_TOP=$(TOP) IHP_DEF_OUT=$@ \
	    $(call check_layout,scripts/ihp_def.tcl,$(FLAG_IHP)/1_synth_def.log)

signoff-ihp-flag: $(FLAG_IHP)/1_synth.def $(FLAG_COPY)/done
	signoff run signoff/puffin_vld_ihp_flag_eco.toml --only $(IHP_SIGNOFF_CHECKS) -j $(IHP_SIGNOFF_JOBS) --out build/signoff_ihp_flag

# EQUIVALENCE
# The layout netlist of the ECO, with its scan chains, against the patched
# RTL.
.PHONY: flag-equiv
flag-equiv: $(SKY)/8_final.odb $(FLAG_SKY)/1_synth.v
	$(call equivalence,$(realpath build)/puffin_vld_flag_eco/equiv,$(TOP),$(SKY)/8_final.v,$(FLAG_SKY_LISTS),$(SKY_LIBS),$(FLAG_SKY)/hints)

# OWN CHECKS OF RELEASE 1.3
# The four-state check on the patched benches, with the patched RTL and the
# ECO's synthesized netlist, and the IHP comparison with the patched bench on
# the layout netlist and the IHP synthesis of the patched RTL. The four-state
# check does not read the layout netlist, whose scan outputs follow chain
# flops without reset and are unknown after reset.
FLAG_CHECKS := CHECKS=build/checks_flag CHECK_RTL_LISTS='$(FLAG_SKY_LISTS)' \
    CHECK_XNETLIST=$(FLAG_SKY)/1_synth.v CHECK_XBENCH=$(FLAG_COPY)/tb/puffin_vld_xcheck_tb.sv \
    CHECK_SYNTH=$(SKY)/$(FINAL).v CHECK_IHP_SYNTH=$(FLAG_IHP)/1_synth.v CHECK_BENCH=$(FLAG_COPY)/tb/puffin_vld_tb.sv

.PHONY: flag-checks
flag-checks: $(FLAG_COPY)/done $(FLAG_SKY)/1_synth.v $(FLAG_IHP)/1_synth.v $(SKY)/$(FINAL).odb
	$(MAKE) xcheck compare-ihp $(FLAG_CHECKS)

# The port record reads the release's netlists.
RECORD_SKY_SYNTH := $(FLAG_SKY)/1_synth.v
RECORD_IHP_SYNTH := $(FLAG_IHP)/1_synth.v

# MODEL TESTS OF THE PATCHED COPY
.PHONY: test-model-flag
test-model-flag: patched
	cd $(FLAG_COPY) && python3 -m pytest -q -p no:cacheprovider tests
