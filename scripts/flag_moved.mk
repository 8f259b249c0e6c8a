# MOVED EXPECTATIONS OF RELEASE 1.3
# The patched testbench on the release 1.2 RTL, in every run of the ECO's
# design description. It passes when exactly the expectations listed in
# eco/flag_moved.txt fail, each run's other checks pass and no run stops.
FLAG_MOVED      ?= build/flag_tb_moved
FLAG_MOVED_LIST ?= eco/flag_moved.txt
FLAG_MOVED_RTL  ?= rtl/common.f rtl/sky130/kit.f

.PHONY: flag-moved

flag-moved: $(FLAG_COPY)/done $(CHECK_SRAM_COPIES)
	$(call check_list,$(FLAG_MOVED)/bench.f,$(FLAG_COPY)/tb/puffin_vld_tb.sv,$(FLAG_MOVED_RTL),$(CHECK_SKY_MODELS))
	python3 scripts/flag_moved.py --design designs/puffin_vld_flag_eco.json --list $(FLAG_MOVED_LIST) \
	    --out $(FLAG_MOVED) --jobs $(CHECK_THREADS) \
	    --sim $(FLAG_MOVED)/bench.f '$(call check_sim,puffin_vld_tb,$(FLAG_MOVED)/bench.f,1)'
