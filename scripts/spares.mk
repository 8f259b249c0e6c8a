# SPARE REPORT
# Spares by kind, the rules of their gates and flops, the worst distance
# from a logic cell to a complete cluster, and the nearest free-running leaf
# of every spare flop's clock, on the release layout.
SPARES_OUT := build/spares
SPARE_LEAF_LIMIT ?= 200

# Spares that a metal change has taken, one cell a line. Empty for a base
# layout, and the ECO stage's spares_used.txt for a later one.
SPARE_USED ?=

.PHONY: spare-report spare-leaf-trials

spare-report: $(SKY)/$(FINAL).odb $(SPARE_USED)
	@mkdir -p $(SPARES_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARES_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARES_OUT)/dump.log)
	python3 scripts/spare_report.py --dump $(SPARES_OUT)/dump.txt --plan $(SKY)/spares.txt \
	    --chains $(SKY)/scan_chains.txt --leaf-limit $(SPARE_LEAF_LIMIT) --leaves --clusters \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) > $(SPARES_OUT)/spare_report.txt \
	    || { grep -E '^(clocks|distance|leaves): ' $(SPARES_OUT)/spare_report.txt; sed -n '/^rule /,$$p' $(SPARES_OUT)/spare_report.txt; exit 1; }
	grep -E '^($(if $(SPARE_USED),used|lost|)clocks|distance|leaves): ' $(SPARES_OUT)/spare_report.txt
	sed -n '/^rule /,$$p' $(SPARES_OUT)/spare_report.txt

# LEAF TRIALS
# The leaf rule on damaged dumps of the release layout, which
# scripts/spare_leaf_cases.py makes by rule: the base at the limit and just
# under its worst flop, and for a clk flop behind the spare gate, a clk flop
# clocked from the start and a pclk flop, every free-running leaf of its
# clock within the limit fed from a functional gate. Each case gives its
# dump, the leaf limit, the exit and a line of the report.
SPARE_LEAF_OUT := $(SPARES_OUT)/leaf_trials

spare-leaf-trials: $(SKY)/$(FINAL).odb
	@mkdir -p $(SPARE_LEAF_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARE_LEAF_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARE_LEAF_OUT)/dump.log)
	python3 scripts/spare_leaf_cases.py --dump $(SPARE_LEAF_OUT)/dump.txt --plan $(SKY)/spares.txt \
	    --chains $(SKY)/scan_chains.txt --limit $(SPARE_LEAF_LIMIT) --out $(SPARE_LEAF_OUT)
	while IFS='|' read -r case dump limit status line; do \
	    python3 scripts/spare_report.py --dump $(SPARE_LEAF_OUT)/$$dump.txt --plan $(SKY)/spares.txt \
	        --chains $(SKY)/scan_chains.txt --leaf-limit $$limit --leaves > $(SPARE_LEAF_OUT)/$$case.report; \
	    result=$$?; \
	    if test $$result != $$status || ! grep -qF -- "$$line" $(SPARE_LEAF_OUT)/$$case.report; then \
	        echo "$$case: exit $$result, expected $$status and '$$line'"; exit 1; \
	    fi; \
	    echo "$$case: exit $$result, $$(grep -F -m 1 -- "$$line" $(SPARE_LEAF_OUT)/$$case.report)"; \
	done < $(SPARE_LEAF_OUT)/cases.txt
