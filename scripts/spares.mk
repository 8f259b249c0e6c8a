# SPARE REPORT
# Spares by kind, the rules of their gates and flops, and the worst distance
# from a logic cell to a complete cluster, on the release layout.
SPARES_OUT := build/spares

.PHONY: spare-report spare-capacity

spare-report: $(SKY)/$(FINAL).odb
	@mkdir -p $(SPARES_OUT)
	SPARE_DATABASE=$(SKY)/$(FINAL).odb SPARE_DUMP=$(SPARES_OUT)/dump.txt \
	    $(call layout,scripts/spare_report.tcl,$(SPARES_OUT)/dump.log)
	python3 scripts/spare_report.py --dump $(SPARES_OUT)/dump.txt --plan $(SKY)/spares.txt \
	    --chains $(SKY)/scan_chains.txt --clusters > $(SPARES_OUT)/spare_report.txt \
	    || { tail -20 $(SPARES_OUT)/spare_report.txt; exit 1; }
	tail -12 $(SPARES_OUT)/spare_report.txt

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
