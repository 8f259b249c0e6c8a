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
