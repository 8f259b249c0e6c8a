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
# The register gates of the newer RTL that take their reset in the enable
# load during reset, so the two sides differ only where a clear ends at a
# clock edge. race: hold takes the clear as settled there, which the removal
# checks of timing have to show.
define netlist_equivalence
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
	  echo "race: hold"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv_report.json"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -20 equiv.out; exit $$status
endef
