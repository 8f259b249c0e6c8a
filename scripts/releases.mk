# EQUIVALENCE OF RELEASES
# The RTL of release 4.0 against the present RTL, as a chain of three proofs:
# the 3.0 RTL against a netlist of it, the present RTL against a netlist of
# it, and the first netlist against the second. The netlists are made for
# the proof and are not those of the layout.
include tools/releases_tools.mk

RELEASES     ?= build/equiv_releases
RELEASE_BASE ?= 8811f63

.PHONY: equiv-releases equiv-releases-bad release-base release-bad-input

# BASE RTL
# Taken from git at every run, SRAM wrappers included. The checker compares
# the macro clock pins as plain inputs, so a base whose wrappers gate the
# ports otherwise fails there at once. The 4.0 wrappers are the present ones.
# $(1): work folder
define release_base
	rm -rf $(1)/base && mkdir -p $(1)/base
	git archive $(RELEASE_BASE) rtl | tar -x -C $(1)/base
	sed -n 's|^rtl/|$(1)/base/rtl/|p' $(addprefix $(1)/base/,$(SKY_LISTS)) > $(1)/base.f
endef

release-base:
	$(call release_base,$(RELEASES))

# PROOFS
# The checker needs the real path of a work folder, and an empty one would
# put its output at the root.
real_folder = $(or $(realpath $(1)),$(error $(1) is missing))

# $(1): work folder, $(2): file lists of the present side
define release_chain
	$(call proof_netlist,$(1)/base_net,$(TOP),$(1)/base.f,$(SKY_LIBS))
	$(call proof_netlist,$(1)/present_net,$(TOP),$(2),$(SKY_LIBS))
	$(call equivalence,$(call real_folder,$(1))/base_rtl,$(TOP),$(1)/base_net/net.v,$(1)/base.f,$(SKY_LIBS),$(1)/base_net/hints)
	$(call equivalence,$(call real_folder,$(1))/present_rtl,$(TOP),$(1)/present_net/net.v,$(2),$(SKY_LIBS),$(1)/present_net/hints)
endef

equiv-releases: EQUIV_THREADS := 4
equiv-releases: EQUIV_WALL_S := 3600
equiv-releases: release-base
	$(call release_chain,$(RELEASES),$(SKY_LISTS))
	$(call netlist_equivalence,$(call real_folder,$(RELEASES))/releases,$(TOP),$(RELEASES)/base_net/net.v,$(RELEASES)/present_net/net.v,$(SKY_LIBS))

# BAD INPUT
# A copy of the present RTL whose scan bank gate misses the clear at a
# block's first symbol, so a block whose first symbol is empty keeps the
# levels of the bank's last block. The same chain must end NOT-EQUIVALENT in
# the netlist step.
RELEASES_BAD ?= build/equiv_releases_bad
BAD_FILE     := rtl/puffin_scan_bank.v
BAD_ENABLE   := (sym_first | sym_write | edge_write)
BAD_MISSING  := (sym_write | edge_write)

release-bad-input:
	$(call release_base,$(RELEASES_BAD))
	test "$$(grep -cF '$(BAD_ENABLE)' $(BAD_FILE))" = 1 \
	    || { echo "bad input: '$(BAD_ENABLE)' is not in $(BAD_FILE) exactly once"; exit 1; }
	rm -rf $(RELEASES_BAD)/rtl && cp -r rtl $(RELEASES_BAD)/rtl
	sed -i 's/$(BAD_ENABLE)/$(BAD_MISSING)/' $(RELEASES_BAD)/$(BAD_FILE)
	grep -qF '$(BAD_MISSING)' $(RELEASES_BAD)/$(BAD_FILE)
	sed -n 's|^rtl/|$(RELEASES_BAD)/rtl/|p' $(SKY_LISTS) > $(RELEASES_BAD)/present.f

equiv-releases-bad: EQUIV_THREADS := 4
equiv-releases-bad: EQUIV_WALL_S := 3600
equiv-releases-bad: release-bad-input
	$(call release_chain,$(RELEASES_BAD),$(RELEASES_BAD)/present.f)
	$(call netlist_difference,$(call real_folder,$(RELEASES_BAD))/releases,$(TOP),$(RELEASES_BAD)/base_net/net.v,$(RELEASES_BAD)/present_net/net.v,$(SKY_LIBS))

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

# RELEASE 4.0 LAYOUT
# The start of the frozen checks of release 5.0: the final DEF of release 4.0,
# built by its own Makefile from a copy of its commit. The copy keeps its
# stage databases, which the cell table reads as its reference.
RELEASE_40_COMMIT := 8811f63
RELEASE_40_SHA256 := 4e0f3449938d90a202ff7871d152bb8f8d9ab3fb53aabe14b3f6c5161c87e334
RELEASE_40        := build/release_4_0
RELEASE_40_BUILD  := $(RELEASE_40)/source/build/puffin_vld

.PHONY: release-4.0 check-floorplan-4.0
release-4.0: $(RELEASE_40)/6_final.def

$(RELEASE_40_BUILD)/6_final.odb:
	rm -rf $(RELEASE_40)/source && mkdir -p $(RELEASE_40)/source
	git archive $(RELEASE_40_COMMIT) | tar -x -C $(RELEASE_40)/source
	env -u MAKEFLAGS make -C $(RELEASE_40)/source PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    build/puffin_vld/6_final.odb > $(RELEASE_40)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_40)/build.log; exit 1; }

$(RELEASE_40)/6_final.def: $(RELEASE_40_BUILD)/6_final.odb
	@sum=$$(sha256sum < $(RELEASE_40_BUILD)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_40_SHA256)" ]; then \
	    echo "release 4.0: $(RELEASE_40_BUILD)/6_final.def has sha256 $$sum, the release has $(RELEASE_40_SHA256)"; \
	    exit 1; \
	fi; \
	echo "release 4.0: sha256 $$sum as released"
	cp $(RELEASE_40_BUILD)/6_final.def $@

# The floorplan checks on the final layout, with the macros of release 4.0.
check-floorplan-4.0: $(SKY)/$(FINAL).odb release-4.0
	FLOORPLAN_DATABASE=$(SKY)/$(FINAL).odb FLOORPLAN_REFERENCE=$(RELEASE_40)/6_final.def \
	    $(call layout,scripts/check_floorplan.tcl,$(SKY)/check_floorplan_4_0.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_floorplan_4_0.log

# RELEASE 5.0 LAYOUT
# The start of the frozen checks of release 6.0: the final DEF of release 5.0,
# built by its own Makefile from a copy of its commit. The copy keeps its
# stage databases, which the cell table reads as its reference.
RELEASE_50_COMMIT := 1ced96e
RELEASE_50_SHA256 := b3c8bea97317a3ff76726d5f29051052a13ca7f3fc4afb483a544a8fc6d23f24
RELEASE_50        := build/release_5_0
RELEASE_50_BUILD  := $(RELEASE_50)/source/build/puffin_vld

.PHONY: release-5.0 check-floorplan-5.0
release-5.0: $(RELEASE_50)/6_final.def

$(RELEASE_50_BUILD)/6_final.odb:
	rm -rf $(RELEASE_50)/source && mkdir -p $(RELEASE_50)/source
	git archive $(RELEASE_50_COMMIT) | tar -x -C $(RELEASE_50)/source
	env -u MAKEFLAGS make -C $(RELEASE_50)/source PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    build/puffin_vld/6_final.odb > $(RELEASE_50)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_50)/build.log; exit 1; }

$(RELEASE_50)/6_final.def: $(RELEASE_50_BUILD)/6_final.odb
	@sum=$$(sha256sum < $(RELEASE_50_BUILD)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_50_SHA256)" ]; then \
	    echo "release 5.0: $(RELEASE_50_BUILD)/6_final.def has sha256 $$sum, the release has $(RELEASE_50_SHA256)"; \
	    exit 1; \
	fi; \
	echo "release 5.0: sha256 $$sum as released"
	cp $(RELEASE_50_BUILD)/6_final.def $@

# The floorplan checks on the final layout, with the macros of release 5.0.
check-floorplan-5.0: $(SKY)/$(FINAL).odb release-5.0
	FLOORPLAN_DATABASE=$(SKY)/$(FINAL).odb FLOORPLAN_REFERENCE=$(RELEASE_50)/6_final.def \
	    $(call layout,scripts/check_floorplan.tcl,$(SKY)/check_floorplan_5_0.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_floorplan_5_0.log

# RELEASE 6.0 LAYOUT
# The base of release 6.1, whose metal-only ECO (eco/layout.mk) starts from
# its final DEF and database, built by its own Makefile from a copy of its
# commit. The copy keeps its stage databases, which the cell table reads.
RELEASE_60_COMMIT := 90afccb
RELEASE_60_SHA256 := c0403549fa7e7c782e195670010984b2a9121eb52ed35d260bcdf06ca99f87d8
RELEASE_60        := build/release_6_0
RELEASE_60_BUILD  := $(RELEASE_60)/source/build/puffin_vld

.PHONY: release-6.0 check-floorplan-6.0
release-6.0: $(RELEASE_60)/6_final.def

$(RELEASE_60_BUILD)/6_final.odb:
	rm -rf $(RELEASE_60)/source && mkdir -p $(RELEASE_60)/source
	git archive $(RELEASE_60_COMMIT) | tar -x -C $(RELEASE_60)/source
	env -u MAKEFLAGS make -C $(RELEASE_60)/source PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    build/puffin_vld/6_final.odb > $(RELEASE_60)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_60)/build.log; exit 1; }

$(RELEASE_60)/6_final.def: $(RELEASE_60_BUILD)/6_final.odb
	@sum=$$(sha256sum < $(RELEASE_60_BUILD)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_60_SHA256)" ]; then \
	    echo "release 6.0: $(RELEASE_60_BUILD)/6_final.def has sha256 $$sum, the release has $(RELEASE_60_SHA256)"; \
	    exit 1; \
	fi; \
	echo "release 6.0: sha256 $$sum as released"
	cp $(RELEASE_60_BUILD)/6_final.def $@

# The floorplan checks on the final layout, with the macros of release 6.0.
check-floorplan-6.0: $(SKY)/$(FINAL).odb release-6.0
	FLOORPLAN_DATABASE=$(SKY)/$(FINAL).odb FLOORPLAN_REFERENCE=$(RELEASE_60)/6_final.def \
	    $(call layout,scripts/check_floorplan.tcl,$(SKY)/check_floorplan_6_0.log)
	grep -E '^(check|FAIL|PASS)' $(SKY)/check_floorplan_6_0.log
