# MOVED EXPECTATIONS OF RELEASE 2.1
# The patched testbench on the release 2.0 RTL, in every run of the patched
# design description. It passes when exactly the expectations listed in
# eco/clear_moved.txt fail, each run's other checks pass and no run stops.
CLEAR_MOVED      ?= build/clear_eco_moved
CLEAR_MOVED_LIST ?= eco/clear_moved.txt
CLEAR_MOVED_RTL  ?= $(SKY_LISTS)

.PHONY: bench-moved-clear

# The SRAM models get their own quiet copies, so this target writes only
# under its own folder.
CLEAR_MOVED_MODELS := $(patsubst $(CHECKS)/models/%,$(CLEAR_MOVED)/models/%,$(CHECK_SKY_MODELS))

$(CLEAR_MOVED)/models/%.v: $(CHECK_SKY_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

bench-moved-clear: $(CLEAR_COPY)/done $(filter $(CLEAR_MOVED)/models/%,$(CLEAR_MOVED_MODELS))
	$(call check_list,$(CLEAR_MOVED)/bench.f,$(CLEAR_COPY)/tb/puffin_vld_tb.sv,$(CLEAR_MOVED_RTL),$(CLEAR_MOVED_MODELS))
	python3 scripts/bench_moved.py --design designs/puffin_vld_clear_eco.json --list $(CLEAR_MOVED_LIST) \
	    --out $(CLEAR_MOVED) --jobs $(CHECK_THREADS) \
	    --sim $(CLEAR_MOVED)/bench.f '$(call check_sim,puffin_vld_tb,$(CLEAR_MOVED)/bench.f,1)'
