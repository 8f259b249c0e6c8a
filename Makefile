# Puffin-VLD implementation: synthesis for sky130 and the IHP reference, then
# the sky130 layout to GDS, its hand-off views and sign-off. The tools'
# command lines are in tools/tools.mk.

include tools/tools.mk

TOP   := puffin_vld
SKY   := build/puffin_vld
IHP   := build/puffin_vld_ihp
UNITS := puffin_apb puffin_win puffin_ctl puffin_vlc puffin_bpl puffin_pred puffin_scan

SKY_KIT    := $(PDK_ROOT)/sky130A/libs.ref
IHP_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SKY_SRAMS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
IHP_SRAMS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist

SDC        := constraints/puffin_vld.sdc
SDC_FILES  := $(SDC) $(foreach mode,func shift,$(foreach grade,75 83 90,constraints/$(mode)_$(grade).sdc))
SKY_LISTS  := rtl/common.f rtl/sky130/kit.f
IHP_LISTS  := rtl/common.f rtl/ihp/kit.f

.PHONY: all synth synth-ihp views floorplan place cts route handoff signoff ci-place check-floorplan check-floorplan-2.1 equiv early early-ihp clean FORCE
all: handoff synth-ihp

# CONTENT SUMS
# Every stage depends on a sum of its inputs. The sum file is written again
# only when the content changes, so a stage reruns on a real change and not
# on a new time stamp.
define sum_of
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS, SKY130
SKY_LIBS := $(SKY_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
            $(foreach sram,$(SKY_SRAMS),$(SKY_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
SKY_LEFS := $(SKY_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
            $(SKY_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SKY_SYNTH := SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC) SYNTH_UNITS='$(UNITS)' \
    SYNTH_FILELISTS='$(SKY_LISTS)' SYNTH_LIBS='$(SKY_LIBS)' SYNTH_LEFS='$(SKY_LEFS)' \
    SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_2 \
    SYNTH_TIE_LOW='sky130_fd_sc_hd__conb_1 LO' SYNTH_TIE_HIGH='sky130_fd_sc_hd__conb_1 HI' \
    SYNTH_DONT_USE='*probe* *lpflow*'

synth: $(SKY)/1_synth.v

$(SKY)/1_synth.sum: FORCE
	$(call sum_of,$(SKY_LISTS) $(shell cat $(SKY_LISTS)) $(SDC) tools/synth.tcl tools/tools.mk,$(SKY_SYNTH))

$(SKY)/1_synth.v: $(SKY)/1_synth.sum
	$(call synthesize,$(SKY),$(SKY_SYNTH))
	python3 flow/cell_counts.py $(SKY)/synth_cells_by_unit.rpt > $(SKY)/synth_counts.txt
	cat $(SKY)/synth_counts.txt

# SYNTHESIS, IHP REFERENCE
# The reference is synthesized on its own limits, at 75 MHz.
IHP_SDC  := constraints/flow_75.sdc
IHP_LIBS := $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach sram,$(IHP_SRAMS),$(IHP_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
IHP_LEFS := $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IHP_SYNTH := SYNTH_TOP=$(TOP) SYNTH_SDC=$(IHP_SDC) SYNTH_UNITS='$(UNITS)' \
    SYNTH_FILELISTS='$(IHP_LISTS)' SYNTH_LIBS='$(IHP_LIBS)' SYNTH_LEFS='$(IHP_LEFS)' \
    SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
    SYNTH_TIE_LOW='sg13g2_tielo L_LO' SYNTH_TIE_HIGH='sg13g2_tiehi L_HI' \
    SYNTH_DONT_USE='sg13g2_sighold sg13g2_antennanp'

synth-ihp: $(IHP)/1_synth.v

$(IHP)/1_synth.sum: FORCE
	$(call sum_of,$(IHP_LISTS) $(shell cat $(IHP_LISTS)) $(IHP_SDC) $(SDC) tools/synth.tcl tools/tools.mk,$(IHP_SYNTH))

$(IHP)/1_synth.v: $(IHP)/1_synth.sum
	$(call synthesize,$(IHP),$(IHP_SYNTH))
	python3 flow/cell_counts.py $(IHP)/synth_cells_by_unit.rpt > $(IHP)/synth_counts.txt
	cat $(IHP)/synth_counts.txt

# MACRO VIEWS
# Run-time copies of the SRAM views and the cell LEF, never committed. The
# done file holds their sums, so the layout stages follow a change of them.
views: $(SKY)/views/done

$(SKY)/views/done: flow/macro_views.py
	python3 flow/macro_views.py --kit $(SKY_KIT)/sky130_sram_macros --out $(SKY)/views \
	    --cell-lef $(SKY_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SKY_SRAMS)
	sha256sum $(SKY)/views/*.lef $(SKY)/views/*.lib $(SKY)/views/cells/*.lef > $@

# LAYOUT STAGES
# $(1): database, $(2): script, $(3): what the script reads.
export BUILD := $(SKY)
export TOP
export SDC

# The release layout, which the views, the own checks and sign-off read:
# 7_final, the metal-only ECO of release 6.1 on the release 6.0 layout
# (eco/layout.mk). The stages below lay out the RTL afresh as a new base,
# whose final stage is 6_final.
export FINAL := 7_final
ECO          := $(SKY)/7_1_revision_eco

# The spare report and the port record read the spares that the ECO took.
SPARE_USED         := $(ECO)/spares_used.txt
RECORD_SPARES_USED := $(ECO)/spares_used.txt

# The ECO places no cell, so the cell table reads the stage databases of the
# release 6.0 build that the ECO starts from (make release-6.0).
CELL_TABLE_FROM := build/release_6_0/source/build/puffin_vld
LAYOUT_INPUTS := flow/config.tcl flow/open.tcl flow/report.tcl $(SDC_FILES) tools/tools.mk $(SKY)/views/done

define stage
$(SKY)/$(1).sum: $(3) $(SKY)/views/done FORCE
	$$(call sum_of,$(LAYOUT_INPUTS) flow/$(2).tcl $(3))

$(SKY)/$(1).odb: $(SKY)/$(1).sum
	$$(call layout,flow/$(2).tcl,$(SKY)/$(1).log)
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(SKY)/1_synth.v))
$(eval $(call stage,2_2_tapcell,tapcell,$(SKY)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pdn,pdn,$(SKY)/2_2_tapcell.odb))
$(eval $(call stage,2_4_scan_swap,scan_swap,$(SKY)/2_3_pdn.odb))
$(eval $(call stage,3_1_place_initial,place_initial,$(SKY)/2_4_scan_swap.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(SKY)/3_1_place_initial.odb))
$(eval $(call stage,3_3_place_global,place_global,$(SKY)/3_2_scan_stitch.odb))
$(eval $(call stage,3_4_repair,repair,$(SKY)/3_3_place_global.odb))
$(eval $(call stage,3_5_place_detail,place_detail,$(SKY)/3_4_repair.odb))

floorplan: $(SKY)/2_4_scan_swap.odb

place: $(SKY)/3_place.png

$(SKY)/3_place.def: $(SKY)/3_5_place_detail.odb

$(SKY)/3_place.png: $(SKY)/3_5_place_detail.odb flow/image.tcl
	IMAGE_DEF=$(SKY)/3_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1660 $(call picture,flow/image.tcl,$(SKY)/3_place_image.log)

# CLOCK TREE AND ROUTING
$(eval $(call stage,4_1_cts,cts,$(SKY)/3_5_place_detail.odb flow/pclk_tree.tcl))
$(eval $(call stage,4_2_spares,spares,$(SKY)/4_1_cts.odb flow/spare_points.py))
$(eval $(call stage,4_3_cts_repair,cts_repair,$(SKY)/4_2_spares.odb))
$(eval $(call stage,5_1_grt,global_route,$(SKY)/4_3_cts_repair.odb))
$(eval $(call stage,5_2_route,detailed_route,$(SKY)/5_1_grt.odb))
$(eval $(call stage,5_3_eco,eco,$(SKY)/5_2_route.odb flow/npc_check.py flow/clock_target.tcl))
$(eval $(call stage,5_4_fill,fill,$(SKY)/5_3_eco.odb))
$(eval $(call stage,6_final,final,$(SKY)/5_4_fill.odb))

cts: $(SKY)/4_3_cts_repair.odb

route: $(SKY)/6_final.gds $(SKY)/6_final.png

# The final stage writes these beside its database. Later steps depend on
# the database, whose time stamp make checks, and read them.
$(SKY)/6_final.def $(SKY)/6_final.v $(SKY)/6_final.sdc: $(SKY)/6_final.odb

$(SKY)/6_final.png $(SKY)/7_final.png: $(SKY)/%.png: $(SKY)/%.odb flow/image.tcl
	IMAGE_DEF=$(SKY)/$*.def IMAGE_PNG=$@ IMAGE_WIDTH=1000 $(call picture,flow/image.tcl,$(SKY)/$*_image.log)

# GDS
# KLayout streams the DEF with the kit's layouts of the cells and SRAMs.
GDS_LEFS  := $(SKY_LEFS) $(foreach sram,$(SKY_SRAMS),$(SKY)/views/$(sram).lef)
GDS_CELLS := $(SKY_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(foreach sram,$(SKY_SRAMS),$(SKY_KIT)/sky130_sram_macros/gds/$(sram).gds)

$(SKY)/6_final.gds $(SKY)/7_final.gds: $(SKY)/%.gds: $(SKY)/%.odb flow/gds.py
	python3 flow/gds.py --def $(SKY)/$*.def --top $(TOP) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--gds $(gds)) -o $@ > $(SKY)/$*_gds.log 2>&1 \
	    || { tail -30 $(SKY)/$*_gds.log; exit 1; }
	tail -1 $(SKY)/$*_gds.log

include flow/handoff.mk

# SIGN-OFF
# One whole run at a time on a machine, since it takes most of the memory.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=

# The three grades judge the same layout. A whole run holds some 13 GB and
# its routing check 8 GB more, so two runs side by side ran out of memory
# when those checks met: the runs go one after another, and the lighter own
# checks run beside the last.
SIGNOFF_THREADS ?= 8

define signoff_grade
signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
status=$$?; grep -hE '^(FAIL|figures|SIGNOFF)' build/signoff/$(1).log; exit $$status
endef

signoff: synth synth-ihp handoff release-5.0 release-6.0 eco
	mkdir -p build/signoff
	$(call signoff_grade,puffin_vld_90)
	$(call signoff_grade,puffin_vld_83)
	($(call signoff_grade,puffin_vld)) & first=$$!; \
	$(MAKE) signoff-ihp eco-base-moved check-floorplan-6.0 check-views check-port-record; second=$$?; \
	wait $$first; first=$$?; \
	test $$first = 0 -a $$second = 0
	signoff run signoff/puffin_vld_ihp.toml --early $(IHP)/1_synth.v
	$(MAKE) sram-report sram-report-75 sram-report-90 scan-sim spare-report
	$(MAKE) xcheck xcheck-routed compare-ihp xcheck-83 xcheck-routed-83 compare-ihp-83
	$(MAKE) xcheck-90 xcheck-routed-90 compare-ihp-90 prove-top-store mutant-checks
	$(MAKE) gate-duty-all gate-duty-bad
	$(MAKE) mutant-proofs-bad mutant-proofs-port-bad-read mutant-proofs-port-bad-clock
	$(MAKE) cell-reference
	$(MAKE) cell-table

# CHECKS
# ci-place stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, and on a miss of the
# floorplan and scan targets.
check-floorplan: $(SKY)/3_5_place_detail.odb
	$(call layout,scripts/check_floorplan.tcl,$(SKY)/check_floorplan.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_floorplan.log

# The same on the final layout, with the macros of release 2.1.
check-floorplan-2.1: $(SKY)/$(FINAL).odb release-2.1
	FLOORPLAN_DATABASE=$(SKY)/$(FINAL).odb FLOORPLAN_REFERENCE=$(RELEASE_21)/7_final.def \
	    $(call layout,scripts/check_floorplan.tcl,$(SKY)/check_floorplan_2_1.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_floorplan_2_1.log

ci-place: place
	$(call layout,flow/check_place.tcl,$(SKY)/check_place.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_place.log
	$(MAKE) check-floorplan

# EQUIVALENCE
# The placed netlist, with its scan chains, against the RTL.
equiv: $(SKY)/3_5_place_detail.odb
	$(call equivalence,$(realpath build)/puffin_vld/equiv,$(TOP),$(SKY)/3_place.v,$(SKY_LISTS),$(SKY_LIBS),$(SKY)/hints)

# SIGN-OFF, EARLY
# Every grade on the placed DEF.
early: $(SKY)/3_place.def
	signoff run signoff/puffin_vld_90.toml --early $(SKY)/3_place.def --out build/signoff/puffin_vld_90
	signoff run signoff/puffin_vld_83.toml --early $(SKY)/3_place.def --out build/signoff/puffin_vld_83
	signoff run signoff/puffin_vld.toml --early $(SKY)/3_place.def --out build/signoff/puffin_vld

early-ihp: $(IHP)/1_synth.v
	signoff run signoff/puffin_vld_ihp.toml --early $(IHP)/1_synth.v

clean:
	rm -rf $(SKY) $(IHP)

include scripts/checks.mk
include scripts/cells.mk
include scripts/ihp.mk
include scripts/record.mk
include scripts/sram.mk
include scripts/exceptions.mk
include scripts/gates.mk
include scripts/margins.mk
include scripts/speed.mk
include scripts/releases.mk
include eco/layout.mk
include scripts/proofs.mk
include scripts/mutants.mk
include scripts/spares.mk
include trial/trial.mk

# CONTINUOUS INTEGRATION
# The landing checks, in the order that finds a fault soonest. The sign-off
# runs end SIGNOFF OPEN (exit 0) where every miss is listed in signoff/pending.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci test-model bench bench-ihp
test-model:
	python3 -m pytest -q tests

# The bench at each grade's period, coverage and mutants at 12.0 ns.
bench:
	signoff run signoff/puffin_vld_83.toml --only $(CI_BENCH_CHECKS) -j 8 --out build/signoff/puffin_vld_83
	signoff run signoff/puffin_vld.toml --only lock,design,bench -j 8 --out build/signoff/puffin_vld
	signoff run signoff/puffin_vld_90.toml --only lock,design,bench -j 8 --out build/signoff/puffin_vld_90

bench-ihp: $(IHP)/1_synth.v
	signoff run signoff/puffin_vld_ihp.toml --only lock,design,bench,size -j 8

ci: test-model
	$(MAKE) ci-place synth-ihp
	$(MAKE) bench
	$(MAKE) bench-ihp
	$(MAKE) equiv
	$(MAKE) early early-ihp
	$(MAKE) xcheck xcheck-83 xcheck-90 mutant-checks mutant-proofs-bad mutant-proofs-port-bad-read mutant-proofs-port-bad-clock
	$(MAKE) gate-duty-all gate-duty-bad
