# HAND-OFF VIEWS
# The netlist, SDC and SPEF files come from the final stage. The abstract and
# each corner's timing model are written in sessions of their own, so that no
# view mixes corners.
VIEW_CORNERS := slow typical fast

handoff: $(SKY)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(SKY)/6_final_$(corner).lib) \
         $(SKY)/6_final.v $(SKY)/6_final.sdc

$(SKY)/6_final.lef: $(SKY)/6_final.odb flow/abstract.tcl
	$(call layout,flow/abstract.tcl,$(SKY)/6_final_lef.log)

$(SKY)/6_final_%.lib: $(SKY)/6_final.odb flow/timing_model.tcl
	VIEW_CORNER=$* $(call layout,flow/timing_model.tcl,$(SKY)/6_final_$*_lib.log)
