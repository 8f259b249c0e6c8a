# RELEASE 1.2: PCLK TREE ECO
# Scripted stages on the routed database of release 1.1, whose stages and
# scripts stay as they were, so that make rebuilds that database first.
define eco_stage
$(SKY)/$(1).sum: $(3) $(SKY)/views/done FORCE
	$$(call sum_of,$(LAYOUT_INPUTS) flow/report.tcl eco/$(2).tcl $(3))

$(SKY)/$(1).odb: $(SKY)/$(1).sum
	$$(call layout,eco/$(2).tcl,$(SKY)/$(1).log)
endef

$(eval $(call eco_stage,7_1_pclk_eco,pclk_tree,$(SKY)/6_final.odb))
$(eval $(call eco_stage,7_final,final,$(SKY)/7_1_pclk_eco.odb))

eco: $(SKY)/7_final.gds $(SKY)/7_final.png

# FROZEN CHECK BEFORE ROUTING
# The placement of the ECO, written ahead of its route, against the release
# 1.1 layout.
.PHONY: eco-frozen
eco-frozen: $(SKY)/7_1_pclk_eco.odb
	signoff run signoff/puffin_vld_pclk_eco.toml --only frozen -D final=7_1_pclk_placed --out build/signoff_eco_placed
