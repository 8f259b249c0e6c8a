# EQUIVALENCE OF RELEASES
# The RTL of release 1.0 against the present RTL, as a chain of three proofs:
# the 1.0 RTL against a netlist of it, that netlist against a netlist of the
# present RTL, and the present RTL against its own netlist. The netlists are
# made for the proof and are not those of the layout.
include tools/releases_tools.mk

RELEASES     ?= build/equiv_releases
RELEASE_BASE ?= d7ec242

# The 1.0 wrappers clock the SRAM ports in every cycle and the present ones
# gate each port with its request. The checker compares the macro clock pins
# as plain inputs, where the gated pins differ, so the base takes the present
# wrappers and the port gates stay outside the proof. The 1.0 units leave the
# wrappers' test_enable open, which the base reference gives as x and its
# netlist ties low.
RELEASE_WRAPPERS := rtl/sky130/puffin_mem_top.v rtl/sky130/puffin_mem_fifo.v

.PHONY: equiv-releases release-base

# BASE RTL
# Taken from git at every run, into a folder of its own.
release-base:
	rm -rf $(RELEASES)/base && mkdir -p $(RELEASES)/base
	git archive $(RELEASE_BASE) rtl | tar -x -C $(RELEASES)/base
	cp $(RELEASE_WRAPPERS) $(RELEASES)/base/rtl/sky130/
	sed -n 's|^rtl/|$(RELEASES)/base/rtl/|p' $(addprefix $(RELEASES)/base/,$(SKY_LISTS)) > $(RELEASES)/base.f

# PROOFS
equiv-releases: EQUIV_THREADS := 4
equiv-releases: EQUIV_WALL_S := 3600
equiv-releases: release-base
	$(call proof_netlist,$(RELEASES)/base_net,$(TOP),$(RELEASES)/base.f,$(SKY_LIBS))
	$(call proof_netlist,$(RELEASES)/present_net,$(TOP),$(SKY_LISTS),$(SKY_LIBS))
	$(call equivalence,$(realpath $(RELEASES))/base_rtl,$(TOP),$(RELEASES)/base_net/net.v,$(RELEASES)/base.f,$(SKY_LIBS),$(RELEASES)/base_net/hints)
	$(call equivalence,$(realpath $(RELEASES))/present_rtl,$(TOP),$(RELEASES)/present_net/net.v,$(SKY_LISTS),$(SKY_LIBS),$(RELEASES)/present_net/hints)
	$(call netlist_equivalence,$(realpath $(RELEASES))/releases,$(TOP),$(RELEASES)/base_net/net.v,$(RELEASES)/present_net/net.v,$(SKY_LIBS))

# RELEASE 2.1 LAYOUT
# The start of the frozen checks of release 3.0: the final DEF of release 2.1
# (the metal-only ECO on the release 2.0 base), built by its own Makefile
# from a copy of its commit.
RELEASE_21_COMMIT := 0027dd0
RELEASE_21        := build/release_2_1

.PHONY: release-2.1
release-2.1: $(RELEASE_21)/7_final.def

$(RELEASE_21)/7_final.def:
	rm -rf $(RELEASE_21)/source && mkdir -p $(RELEASE_21)/source
	git archive $(RELEASE_21_COMMIT) | tar -x -C $(RELEASE_21)/source
	env -u MAKEFLAGS -u PNR_THREADS -u SYNTH_THREADS -u EQUIV_THREADS $(MAKE) -C $(RELEASE_21)/source eco-clear > $(RELEASE_21)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_21)/build.log; exit 1; }
	cp $(RELEASE_21)/source/build/puffin_vld/7_final.def $@

# RELEASE 3.0 LAYOUT
# The start of the frozen checks of release 4.0: the final DEF of release 3.0,
# built by its own Makefile from a copy of its commit. The copy keeps its
# stage databases, which the cell table reads as its reference.
RELEASE_30_COMMIT := 7eaa9fc
RELEASE_30_SHA256 := 34a6bd2fc8814a7fde9604aeb145503ff41dfbc103d9c6dd74a508efaf1d4045
RELEASE_30        := build/release_3_0
RELEASE_30_BUILD  := $(RELEASE_30)/source/build/puffin_vld

.PHONY: release-3.0 check-floorplan-3.0
release-3.0: $(RELEASE_30)/6_final.def

# The inner make is called by name, not as $(MAKE), so that make -n does not
# start the build.
$(RELEASE_30_BUILD)/6_final.odb:
	rm -rf $(RELEASE_30)/source && mkdir -p $(RELEASE_30)/source
	git archive $(RELEASE_30_COMMIT) | tar -x -C $(RELEASE_30)/source
	env -u MAKEFLAGS make -C $(RELEASE_30)/source PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    build/puffin_vld/6_final.odb > $(RELEASE_30)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_30)/build.log; exit 1; }

# The DEF must hold the bytes of the release build, or the copy was not
# built as the release was.
$(RELEASE_30)/6_final.def: $(RELEASE_30_BUILD)/6_final.odb
	@sum=$$(sha256sum < $(RELEASE_30_BUILD)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_30_SHA256)" ]; then \
	    echo "release 3.0: $(RELEASE_30_BUILD)/6_final.def has sha256 $$sum, the release has $(RELEASE_30_SHA256)"; \
	    exit 1; \
	fi; \
	echo "release 3.0: sha256 $$sum as released"
	cp $(RELEASE_30_BUILD)/6_final.def $@

# The floorplan checks on the final layout, with the macros of release 3.0.
check-floorplan-3.0: $(SKY)/$(FINAL).odb release-3.0
	FLOORPLAN_DATABASE=$(SKY)/$(FINAL).odb FLOORPLAN_REFERENCE=$(RELEASE_30)/6_final.def \
	    $(call layout,scripts/check_floorplan.tcl,$(SKY)/check_floorplan_3_0.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_floorplan_3_0.log
