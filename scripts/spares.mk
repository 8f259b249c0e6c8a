# SPARE REPORT
# Spares by kind, the rules of their gates and flops, and the worst distance
# from a logic cell to a complete cluster, on the release layout.
SPARES_OUT := build/spares

# Spares that a metal change has taken, one cell a line. Empty for the
# release 2.0 layout, and the ECO stage's spares_used.txt for a later one.
SPARE_USED ?=

.PHONY: spare-report spare-capacity spare-used-trials

spare-report: $(SKY)/$(FINAL).odb $(SPARE_USED)
	@mkdir -p $(SPARES_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARES_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARES_OUT)/dump.log)
	python3 scripts/spare_report.py --dump $(SPARES_OUT)/dump.txt --plan $(SKY)/spares.txt \
	    --chains $(SKY)/scan_chains.txt --clusters $(if $(SPARE_USED),--used $(SPARE_USED)) \
	    > $(SPARES_OUT)/spare_report.txt || { tail -20 $(SPARES_OUT)/spare_report.txt; exit 1; }
	$(if $(SPARE_USED),grep -E '^(used|distance|lost): ' $(SPARES_OUT)/spare_report.txt)
	tail -12 $(SPARES_OUT)/spare_report.txt

# USED SPARE TRIALS
# The release 2.1 change simulated on the dump of the release 2.0 layout,
# with five gates of cluster 33 wired in, and the used lists that must fail
# on it. Each case gives its dump, its list, its exit and a line of its report.
SPARE_TRIALS     := scripts/trials/spare_bad
SPARE_TRIALS_OUT := $(SPARES_OUT)/used_trials

spare-used-trials: $(SKY)/6_final.odb
	@mkdir -p $(SPARE_TRIALS_OUT)
	SPARE_DATABASE=$(SKY)/6_final.odb SPARE_DUMP=$(SPARE_TRIALS_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARE_TRIALS_OUT)/dump.log)
	patch -s -o - $(SPARE_TRIALS_OUT)/dump.txt $(SPARE_TRIALS)/used_eco.diff \
	    > $(SPARE_TRIALS_OUT)/eco_dump.txt
	grep -v '^#' $(SPARE_TRIALS)/used_cases.txt | while read -r case dump list status line; do \
	    used=$$(test "$$list" = - || echo --used $(SPARE_TRIALS)/$$list); \
	    python3 scripts/spare_report.py --dump $(SPARE_TRIALS_OUT)/$$dump.txt --plan $(SKY)/spares.txt \
	        --chains $(SKY)/scan_chains.txt --clusters $$used > $(SPARE_TRIALS_OUT)/$$case.txt; \
	    result=$$?; \
	    if test $$result != $$status || ! grep -qF -- "$$line" $(SPARE_TRIALS_OUT)/$$case.txt; then \
	        echo "$$case: exit $$result, expected $$status and '$$line'"; exit 1; \
	    fi; \
	    echo "$$case: exit $$result, $$(grep -F -m 1 -- "$$line" $(SPARE_TRIALS_OUT)/$$case.txt)"; \
	done
	cmp $(SPARE_TRIALS_OUT)/release_2_0.txt $(SPARE_TRIALS_OUT)/empty_list.txt

# CAPACITY
# The release 1.3 change worked onto the spares of the release layout. The
# cells that change added come from the release 1.2 and 1.3 layouts, which
# make release-1.3 builds.
spare-capacity: $(SKY)/$(FINAL).odb release-1.3
	@mkdir -p $(SPARES_OUT)
	python3 scripts/spare_capacity.py --before $(RELEASE_13)/source/build/puffin_vld/7_final.def \
	    --after $(RELEASE_13)/8_final.def --plan $(SKY)/spares.txt --spares-def $(SKY)/$(FINAL).def \
	    > $(SPARES_OUT)/spare_capacity.txt; status=$$?; cat $(SPARES_OUT)/spare_capacity.txt; \
	    test $$status -le 1
