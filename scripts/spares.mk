# SPARE REPORT
# Spares by kind, the rules of their gates and flops, the worst distance
# from a logic cell to a complete cluster, and the nearest free-running leaf
# of every spare flop's clock, on the release layout.
SPARES_OUT := build/spares
SPARE_LEAF_LIMIT ?= 200

# Spares that a metal change has taken, one cell a line. Empty for a base
# layout, and the ECO stage's spares_used.txt for a later one.
SPARE_USED ?=

# A rule with a row spare-report-RULE in signoff/pending ends the report OPEN.
SPARE_OPEN := $(shell sed -n 's/^spare-report-\([a-z]*\) .*/\1/p' signoff/pending 2>/dev/null)

.PHONY: spare-report spare-leaf-trials spare-open-trials

spare-report: $(SKY)/$(FINAL).odb $(SPARE_USED)
	@mkdir -p $(SPARES_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARES_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARES_OUT)/dump.log)
	python3 scripts/spare_report.py --dump $(SPARES_OUT)/dump.txt --plan $(SKY)/spares.txt \
	    --chains $(SKY)/scan_chains.txt --leaf-limit $(SPARE_LEAF_LIMIT) --leaves --clusters \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) $(foreach rule,$(SPARE_OPEN),--open $(rule)) > $(SPARES_OUT)/spare_report.txt \
	    || { grep -E '^(distance|leaves): ' $(SPARES_OUT)/spare_report.txt; sed -n '/^rule /,$$p' $(SPARES_OUT)/spare_report.txt; exit 1; }
	grep -E '^($(if $(SPARE_USED),used|lost|)distance|leaves): ' $(SPARES_OUT)/spare_report.txt
	sed -n '/^rule /,$$p' $(SPARES_OUT)/spare_report.txt

# LEAF TRIALS
# The leaf rule on patched dumps of the release 3.0 layout, with a limit
# above that layout's worst flop so that only the patch can fail it. Each
# case gives its dump, the report's options, its exit and a line of its
# report. The patches hold 3.0 net names and apply to no other layout.
SPARE_TRIALS     := scripts/trials/spare_bad
SPARE_LEAF_OUT   := $(SPARES_OUT)/leaf_trials

spare-leaf-trials: $(SKY)/$(FINAL).odb
	@mkdir -p $(SPARE_LEAF_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARE_LEAF_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARE_LEAF_OUT)/dump.log)
	for patch in leaf_clk_gated leaf_pclk_gated; do \
	    patch -s -o - $(SPARE_LEAF_OUT)/dump.txt $(SPARE_TRIALS)/$$patch.diff > $(SPARE_LEAF_OUT)/$$patch.txt || exit 1; \
	done
	grep -v '^#' $(SPARE_TRIALS)/leaf_cases.txt | while read -r case dump limit status line; do \
	    python3 scripts/spare_report.py --dump $(SPARE_LEAF_OUT)/$$dump.txt --plan $(SKY)/spares.txt \
	        --chains $(SKY)/scan_chains.txt --leaf-limit $$limit --leaves > $(SPARE_LEAF_OUT)/$$case.txt; \
	    result=$$?; \
	    if test $$result != $$status || ! grep -qF -- "$$line" $(SPARE_LEAF_OUT)/$$case.txt; then \
	        echo "$$case: exit $$result, expected $$status and '$$line'"; exit 1; \
	    fi; \
	    echo "$$case: exit $$result, $$(grep -F -m 1 -- "$$line" $(SPARE_LEAF_OUT)/$$case.txt)"; \
	done

# OPEN RULE TRIALS
# The report's open rules on the release layout's dump: the listed rule ends
# it OPEN, a row with no fault under it fails, and so does a fault of a rule
# that has no row.
SPARE_OPEN_OUT := $(SPARES_OUT)/open_trials

spare-open-trials: spare-report
	@mkdir -p $(SPARE_OPEN_OUT)
	for case in "leaves:--open leaves:0:spare_report: OPEN" \
	            "no_fault:--open leaves --leaf-limit 5000:1:open: leaves has a row in signoff/pending but no fault" \
	            "other_rule:--open distance:1:open: distance has a row in signoff/pending but no fault"; do \
	    name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; rest=$${rest#*:}; status=$${rest%%:*}; line=$${rest#*:}; \
	    python3 scripts/spare_report.py --dump $(SPARES_OUT)/dump.txt --plan $(SKY)/spares.txt \
	        --chains $(SKY)/scan_chains.txt $$options > $(SPARE_OPEN_OUT)/$$name.txt; \
	    result=$$?; \
	    if test $$result != $$status || ! grep -qF -- "$$line" $(SPARE_OPEN_OUT)/$$name.txt; then \
	        echo "$$name: exit $$result, expected $$status and '$$line'"; exit 1; \
	    fi; \
	    echo "$$name: exit $$result, $$(grep -F -m 1 -- "$$line" $(SPARE_OPEN_OUT)/$$name.txt)"; \
	done
