# MUTANT CHECKS
# Each mutant of scripts/mutants.json that sign-off's draws left alive is
# applied to a copy of the RTL under build/mutants, and the runs it names
# must fail at its named check at both grades, while the unchanged copy
# passes them.
MUTANT_TABLE ?= scripts/mutants.json
MUTANT_OUT   ?= build/mutants

.PHONY: mutant-checks
mutant-checks: $(CHECK_SRAM_COPIES)
	python3 scripts/mutant_checks.py --table $(MUTANT_TABLE) --out $(MUTANT_OUT) --jobs $(CHECK_THREADS) \
	    --lists $(CHECK_RTL_LISTS) --bench $(CHECK_BENCH) --models $(CHECK_SKY_MODELS) \
	    --design design.json $(CHECK_DESIGN_83) \
	    --sim '$(call check_sim,puffin_vld_tb,{list},1)'
