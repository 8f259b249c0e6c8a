# REPAIR MARGINS
# Reads the placed and the routed layout and never rebuilds them.
MARGIN_BUILD  ?= build/margins
MARGIN_LAYOUT ?= $(SKY)
CAP_SPREAD    := $(MARGIN_BUILD)/cap_spread.txt

# $(1): stage, place or route
define cap_spread_stage
	BUILD=$(MARGIN_LAYOUT) CAP_SPREAD_STAGE=$(1) CAP_SPREAD_TABLE=$(MARGIN_BUILD)/cap_$(1).tsv \
	    $(call layout,scripts/cap_spread.tcl,$(MARGIN_BUILD)/cap_$(1).log)
endef

.PHONY: cap-spread
cap-spread: PNR_THREADS := 4
cap-spread:
	@mkdir -p $(MARGIN_BUILD)
	rm -f $(CAP_SPREAD) $(MARGIN_BUILD)/cap_place.tsv $(MARGIN_BUILD)/cap_route.tsv $(MARGIN_BUILD)/cap_nets.tsv
	sha256sum $(MARGIN_LAYOUT)/3_5_place_detail.odb $(MARGIN_LAYOUT)/6_final.odb \
	    $(MARGIN_LAYOUT)/6_final_slow.spef $(SDC) > $(MARGIN_BUILD)/inputs.sha256
	$(call cap_spread_stage,place)
	$(call cap_spread_stage,route)
	python3 scripts/cap_spread.py --place $(MARGIN_BUILD)/cap_place.tsv --route $(MARGIN_BUILD)/cap_route.tsv \
	    --nets $(MARGIN_BUILD)/cap_nets.tsv > $(CAP_SPREAD).new
	mv $(CAP_SPREAD).new $(CAP_SPREAD)
	cat $(CAP_SPREAD)
