# SPARE REPORT
# Spares by kind, the rules of their gates and flops, and the worst distance
# from a logic cell to a complete cluster, on the release layout.
SPARES_OUT := build/spares

# Spares that a metal change has taken, one cell a line. Empty for a base
# layout, and the ECO stage's spares_used.txt for a later one.
SPARE_USED ?=

.PHONY: spare-report

spare-report: $(SKY)/$(FINAL).odb $(SPARE_USED)
	@mkdir -p $(SPARES_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARES_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARES_OUT)/dump.log)
	python3 scripts/spare_report.py --dump $(SPARES_OUT)/dump.txt --plan $(SKY)/spares.txt \
	    --chains $(SKY)/scan_chains.txt --clusters $(if $(SPARE_USED),--used $(SPARE_USED)) \
	    > $(SPARES_OUT)/spare_report.txt || { tail -20 $(SPARES_OUT)/spare_report.txt; exit 1; }
	$(if $(SPARE_USED),grep -E '^(used|distance|lost): ' $(SPARES_OUT)/spare_report.txt)
	tail -12 $(SPARES_OUT)/spare_report.txt
