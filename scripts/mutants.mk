# MUTANT CHECKS
# Each mutant of scripts/mutants.json that sign-off's draws left alive is
# applied to a copy of the RTL under build/mutants, and the runs it names
# must fail at its named check at both grades, while the unchanged copy
# passes them. A mutant that only widens a clock gate enable names the gate
# duty check instead, which holds the run to the committed duty record.
MUTANT_TABLE ?= scripts/mutants.json
MUTANT_OUT   ?= build/mutants

.PHONY: mutant-checks
mutant-checks: $(CHECK_SRAM_COPIES)
	python3 scripts/mutant_checks.py --table $(MUTANT_TABLE) --out $(MUTANT_OUT) --jobs $(CHECK_THREADS) \
	    --lists $(CHECK_RTL_LISTS) --bench $(CHECK_BENCH) --models $(CHECK_SKY_MODELS) \
	    --design design.json $(CHECK_DESIGN_83) \
	    --duty-probe $(GATE_MODULE) --duty-record $(GATE_RECORD) --duty-tolerance $(GATE_TOLERANCE) \
	    --duty-scope puffin_vld_tb.dut \
	    --sim '$(call check_sim,puffin_vld_tb,{list},1)'
