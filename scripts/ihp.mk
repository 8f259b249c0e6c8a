# IHP REFERENCE SIGN-OFF
# The reference is synthesized only. Its final netlist is the synthesized
# one, so equiv would compare that netlist with itself and is left out, as
# are the groups that need a layout. make signoff runs the early checks of
# its constraints.
IHP_SIGNOFF_OUT    := build/signoff_ihp_reference
IHP_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,rtl,structure,crossings,goals
IHP_SIGNOFF_JOBS   ?= 4

.PHONY: signoff-ihp

# NETLIST AS DEF
IHP_DEF_LEFS := $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(IHP_SRAMS),$(IHP_KIT)/sg13g2_sram/lef/$(sram).lef)

$(IHP)/1_synth.def: $(IHP)/1_synth.v scripts/ihp_def.tcl
	IHP_DEF_LEFS='$(IHP_DEF_LEFS)' IHP_DEF_NETLIST=$< IHP_DEF_TOP=$(TOP) IHP_DEF_OUT=$@ \
	    $(call check_layout,scripts/ihp_def.tcl,$(IHP)/1_synth_def.log)

# CHECKS
signoff-ihp: $(IHP)/1_synth.def
	signoff run signoff/puffin_vld_ihp.toml --only $(IHP_SIGNOFF_CHECKS) -j $(IHP_SIGNOFF_JOBS) --out $(IHP_SIGNOFF_OUT)
