CHECK_GOAL := $(.DEFAULT_GOAL)

include tools/checks_tools.mk

# INPUTS
CHECKS          ?= build/checks
CHECK_SKY       := build/puffin_vld
CHECK_IHP       := build/puffin_vld_ihp
CHECK_RTL_LISTS ?= rtl/common.f rtl/sky130/kit.f
CHECK_SYNTH     ?= $(CHECK_SKY)/1_synth.v
CHECK_IHP_SYNTH ?= $(CHECK_IHP)/1_synth.v
CHECK_PLACED    := $(or $(wildcard $(CHECK_SKY)/$(FINAL).v),$(wildcard $(CHECK_SKY)/3_place.v),$(CHECKS)/scan/3_place.v)
CHECK_BENCH     ?= tb/puffin_vld_tb.sv
CHECK_XBENCH    ?= tb/puffin_vld_xcheck_tb.sv
CHECK_XNETLIST  ?= $(CHECK_SYNTH)
COMPARE_RUNS    ?=

# GRADE
# The benches run at the clk period of CHECK_DESIGN. Any design file but
# design.json writes to a folder of its own, named after it.
CHECK_DESIGN    ?= design.json
CHECK_OUT       := $(CHECKS)$(if $(filter-out design.json,$(CHECK_DESIGN)),/$(basename $(notdir $(CHECK_DESIGN))))
CHECK_XRUN      ?= xcheck
CHECK_DESIGN_83 := designs/puffin_vld_83.json
CHECK_DESIGN_90 := designs/puffin_vld_90.json

.PHONY: xcheck xcheck-routed scan-sim compare-ihp xcheck-83 xcheck-routed-83 compare-ihp-83 \
    xcheck-90 xcheck-routed-90 compare-ihp-90

# CELL AND MEMORY MODELS
CHECK_SKY_KIT   := $(PDK_ROOT)/sky130A/libs.ref
CHECK_IHP_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SKY_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
CHECK_IHP_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist

CHECK_SRAM_COPIES := $(foreach sram,$(CHECK_SKY_SRAMS),$(CHECKS)/models/$(sram).v)
CHECK_SKY_MODELS := $(CHECK_SRAM_COPIES) \
    $(CHECK_SKY_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
    $(CHECK_SKY_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_IHP_MODELS := $(foreach sram,$(CHECK_IHP_SRAMS),$(CHECK_IHP_KIT)/sg13g2_sram/verilog/$(sram).v) \
    $(CHECK_IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CHECK_IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CHECK_IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# The sky130 SRAM models print every access. Run-time copies with VERBOSE
# at 0 keep the logs readable.
$(CHECKS)/models/%.v: $(CHECK_SKY_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# $(1): list, $(2): files ahead of the file lists, $(3): file lists, $(4): files after them.
define check_list
	@mkdir -p $(dir $(1))
	printf '%s\n' $(2) > $(1)
	$(if $(3),cat $(3) >> $(1))
	printf '%s\n' $(4) >> $(1)
endef

# FOUR-STATE CHECK
# The bench takes the grade's clk period as +period_ns.
CHECK_XDIR  := $(CHECK_OUT)/$(CHECK_XRUN)

xcheck: $(CHECK_SRAM_COPIES) $(CHECK_XNETLIST) $(CHECK_XBENCH) $(CHECK_DESIGN)
	$(call check_list,$(CHECK_XDIR)/rtl.f,$(CHECK_XBENCH),$(CHECK_RTL_LISTS),$(CHECK_SKY_MODELS))
	$(call check_list,$(CHECK_XDIR)/netlist.f,$(CHECK_XBENCH) $(CHECK_XNETLIST),,$(CHECK_SKY_MODELS))
	python3 scripts/check_xprop.py --out $(CHECK_XDIR) --design $(CHECK_DESIGN) \
	    --run rtl $(CHECK_XDIR)/rtl.f '$(call check_sim,puffin_vld_xcheck_tb,$(CHECK_XDIR)/rtl.f,$(CHECK_THREADS))' \
	    --run netlist $(CHECK_XDIR)/netlist.f '$(call check_sim,puffin_vld_xcheck_tb,$(CHECK_XDIR)/netlist.f,$(CHECK_THREADS))'

# The same check on the routed netlist, whose scan outputs follow the last
# flop of each chain.
xcheck-routed: $(CHECK_SKY)/$(FINAL).odb
	$(MAKE) xcheck CHECK_XRUN=routed/xcheck CHECK_XNETLIST=$(CHECK_SKY)/$(FINAL).v

# SCAN SHIFT
# The routed netlist where there is one, else the placed one. Where only the
# placed DEF is there, the netlist is written from it.
scan-sim: $(CHECK_SRAM_COPIES)
	@mkdir -p $(CHECKS)/scan
ifeq ($(CHECK_PLACED),$(CHECKS)/scan/3_place.v)
	BUILD=$(CHECK_SKY) CHECK_NETLIST=$(CHECK_PLACED) $(call check_layout,scripts/check_scan_def.tcl,$(CHECKS)/scan/def.log)
endif
	$(call check_list,$(CHECKS)/scan/scan.f,tb/puffin_vld_scan_tb.sv $(CHECK_PLACED),,$(CHECK_SKY_MODELS))
	python3 scripts/check_scan.py --netlist $(CHECK_PLACED) --out $(CHECKS)/scan --list $(CHECKS)/scan/scan.f \
	    --sim '$(call check_sim,puffin_vld_scan_tb,$(CHECKS)/scan/scan.f,$(CHECK_THREADS))'

# IHP AGAINST SKY130
# Every bench run of the design file on both synthesized netlists, one
# thread a simulation. COMPARE_RUNS=workload,headers takes a subset.
compare-ihp: $(CHECK_SRAM_COPIES) $(CHECK_SYNTH) $(CHECK_IHP_SYNTH) $(CHECK_DESIGN)
	$(call check_list,$(CHECK_OUT)/ihp/sky130.f,$(CHECK_BENCH) $(CHECK_SYNTH),,$(CHECK_SKY_MODELS))
	$(call check_list,$(CHECK_OUT)/ihp/ihp.f,$(CHECK_BENCH) $(CHECK_IHP_SYNTH),,$(CHECK_IHP_MODELS))
	python3 scripts/compare_ihp.py --out $(CHECK_OUT)/ihp --design $(CHECK_DESIGN) --jobs $(CHECK_THREADS) $(if $(COMPARE_RUNS),--runs $(COMPARE_RUNS)) \
	    --sky $(CHECK_OUT)/ihp/sky130.f '$(call check_sim,puffin_vld_tb,$(CHECK_OUT)/ihp/sky130.f,1)' \
	    --ihp $(CHECK_OUT)/ihp/ihp.f '$(call check_sim,puffin_vld_tb,$(CHECK_OUT)/ihp/ihp.f,1)'

# 83 AND 90 MHz GRADES
xcheck-83 xcheck-routed-83 compare-ihp-83:
	$(MAKE) $(@:-83=) CHECK_DESIGN=$(CHECK_DESIGN_83)

xcheck-90 xcheck-routed-90 compare-ihp-90:
	$(MAKE) $(@:-90=) CHECK_DESIGN=$(CHECK_DESIGN_90)

# CYCLE TABLE
# The timing case's result and row cycles, printed by the bench on the RTL
# when every other check of the run passes, then checked by a second run.
CYCLE_TABLE := tests/cases/timing/cycles.hex

.PHONY: cycle-table
cycle-table: $(CHECK_SRAM_COPIES)
	$(call check_list,$(CHECKS)/cycles/rtl.f,$(CHECK_BENCH),$(CHECK_RTL_LISTS),$(CHECK_SKY_MODELS))
	$(call check_sim,puffin_vld_tb,$(CHECKS)/cycles/rtl.f,$(CHECK_THREADS)) +test=timing +record \
	    > $(CHECKS)/cycles/record.log 2>&1 || { tail -20 $(CHECKS)/cycles/record.log; exit 1; }
	grep -q '^BENCH PASS$$' $(CHECKS)/cycles/record.log || { tail -20 $(CHECKS)/cycles/record.log; exit 1; }
	{ echo '// generated by make cycle-table: the testbench run timing with +record, on the RTL'; \
	  sed -n 's/^CYCLE_TABLE //p' $(CHECKS)/cycles/record.log; } > $(CYCLE_TABLE)
	$(call check_sim,puffin_vld_tb,$(CHECKS)/cycles/rtl.f,$(CHECK_THREADS)) +test=timing \
	    > $(CHECKS)/cycles/check.log 2>&1 || { tail -20 $(CHECKS)/cycles/check.log; exit 1; }
	grep -q '^BENCH PASS$$' $(CHECKS)/cycles/check.log || { tail -20 $(CHECKS)/cycles/check.log; exit 1; }
	grep '^cycle table' $(CHECKS)/cycles/check.log

# The include leaves the default goal to the including Makefile.
.DEFAULT_GOAL := $(CHECK_GOAL)
