# EQUIVALENCE OF RELEASES
# The checker takes RTL only as the golden, so two RTL versions are compared
# through netlists synthesized for the proof alone. Values that the RTL
# leaves open (reads past an array end) are fixed by rule, so that both
# netlists take the same ones there.
# $(1): output folder, $(2): top, $(3): RTL file lists, $(4): Liberty files.
define proof_netlist
	rm -rf $(1) && mkdir -p $(1)
	gatesyn --top $(2) $(foreach lib,$(4),--lib $(lib)) --registers keep --same-polarity --keep-macros \
	    --undefined fixed --threads $(EQUIV_THREADS) --hints $(1)/hints -o $(1)/net.v $(shell cat $(3)) \
	    > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# $(1): real work folder, $(2): top, $(3): golden netlist, $(4): candidate
# netlist, $(5): Liberty files.
define netlist_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/golden.v
	cp $(4) $(1)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	  echo "mode: replace"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv_report.json"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
endef

define netlist_equivalence
	$(call netlist_job,$(1),$(2),$(3),$(4),$(5))
	cd $(1) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -20 equiv.out; exit $$status
endef

# BAD INPUT
# Passes only on NOT-EQUIVALENT (exit 1) with a difference named in the
# report. No answer (exit 2) or a refused input fails like EQUIVALENT does.
define netlist_difference
	$(call netlist_job,$(1),$(2),$(3),$(4),$(5))
	cd $(1) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -20 equiv.out; \
	    if [ $$status -ne 1 ]; then echo "BAD INPUT NOT REFUSED: exit $$status, NOT-EQUIVALENT (1) required"; exit 1; fi
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
	    ok = r['verdict'] == 'NOT-EQUIVALENT' and r['comparison']['differences_found'] > 0; \
	    print(('BAD INPUT REFUSED: ' if ok else 'BAD INPUT NOT REFUSED: ') + r['verdict'] + ', ' + r['why'] \
	          + ', %.0f s' % r['resources']['wall_s']); sys.exit(0 if ok else 1)" $(1)/equiv_report.json
endef

# REPORT FIELDS
# Where a step above leaves its report, and the fields that give its verdict,
# wall time and reason, for scripts that judge several steps at once.
proof_report_fields = --report equiv_report.json --verdict-field verdict --time-field resources.wall_s --why-field why
