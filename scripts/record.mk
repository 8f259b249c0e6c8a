RECORD_GOAL := $(.DEFAULT_GOAL)

# PORT RECORD
# The macro and clock-gate instances of doc/port_record.rst, read from the
# netlists. Neither target builds a netlist: a missing one stops the script,
# so run them after the layout and the IHP synthesis.
RECORD            := build/port_record
RECORD_SKY_SYNTH  ?= build/puffin_vld/1_synth.v
RECORD_SKY_ROUTED ?= build/puffin_vld/$(FINAL).v
RECORD_IHP_SYNTH  ?= build/puffin_vld_ihp/1_synth.v
RECORD_FILE       ?= doc/port_record_instances.rst

# Spares that a metal change took, one instance a line. Empty for a base
# layout, which has none. A layout with an ECO needs its
# spares_used.txt, since every spare in use must be on it.
RECORD_SPARES_USED ?=

# Liberty gives the pin directions and functions only, so the corner does
# not matter.
RECORD_SKY_KIT   := $(PDK_ROOT)/sky130A/libs.ref
RECORD_IHP_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RECORD_SKY_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
RECORD_IHP_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist

RECORD_LIBS := --sky130-lib $(RECORD_SKY_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(foreach sram,$(RECORD_SKY_SRAMS),--sky130-macro-lib $(RECORD_SKY_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib) \
    --ihp-lib $(RECORD_IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(RECORD_IHP_SRAMS),--ihp-macro-lib $(RECORD_IHP_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
RECORD_ARGS := --sky130-synth $(RECORD_SKY_SYNTH) --sky130-routed $(RECORD_SKY_ROUTED) --ihp-synth $(RECORD_IHP_SYNTH) \
    $(RECORD_LIBS) $(if $(RECORD_SPARES_USED),--spares-used $(RECORD_SPARES_USED))

.PHONY: port-record check-port-record

port-record:
	python3 scripts/port_record.py $(RECORD_ARGS) -o $(RECORD_FILE)

# The committed list must be the one that the present netlists give.
check-port-record:
	@mkdir -p $(RECORD)
	python3 scripts/port_record.py $(RECORD_ARGS) -o $(RECORD)/port_record_instances.rst
	@if diff -u $(RECORD_FILE) $(RECORD)/port_record_instances.rst > $(RECORD)/check.diff; then \
	    echo "check-port-record: PASS, $(RECORD_FILE) matches the netlists"; \
	else \
	    head -40 $(RECORD)/check.diff; \
	    echo "check-port-record: FAIL, $(RECORD_FILE) differs from the netlists (diff in $(RECORD)/check.diff); run make port-record"; \
	    exit 1; \
	fi

.DEFAULT_GOAL := $(RECORD_GOAL)
