# MUTANT CHECKS
# Each mutant of scripts/mutants.json that sign-off's draws left alive is
# applied to a copy of the RTL under build/mutants, and the runs it names
# must fail at its named check at every grade, while the unchanged copy
# passes them. A mutant that only widens a clock gate enable names the gate
# duty check instead, which holds the run to the committed duty record, and
# one that changes no output in the functional mode names a proof, which
# make mutant-proofs runs.
MUTANT_TABLE ?= scripts/mutants.json
MUTANT_OUT   ?= build/mutants

.PHONY: mutant-checks
mutant-checks: $(CHECK_SRAM_COPIES)
	python3 scripts/mutant_checks.py --table $(MUTANT_TABLE) --out $(MUTANT_OUT) --jobs $(CHECK_THREADS) \
	    --lists $(CHECK_RTL_LISTS) --bench $(CHECK_BENCH) --models $(CHECK_SKY_MODELS) \
	    --design design.json $(CHECK_DESIGN_83) $(CHECK_DESIGN_90) \
	    --duty-probe $(GATE_MODULE) --duty-record $(GATE_RECORD) --duty-tolerance $(GATE_TOLERANCE) \
	    --duty-scope puffin_vld_tb.dut \
	    --sim '$(call check_sim,puffin_vld_tb,{list},1)'
	$(MAKE) --no-print-directory mutant-proofs

# MUTANT PROOFS
# Each proof entry and an unchanged copy of the RTL are proved against
# netlists made for the proof, and the unchanged netlist against the
# mutant's, by the steps of the release equivalence. Every step must end
# EQUIVALENT. An entry whose step fails does not stop the others, so the
# table shows every entry. A proof entry compares every SRAM pin in every
# cycle, whether or not the macro's clock pulses. A port proof entry
# compares each SRAM port's clock enable in every cycle and the port's
# inputs only in cycles where that enable is high.
MUTANT_PROOFS ?= build/mutant_proofs

.PHONY: mutant-proofs mutant-proof-side mutant-proof-nets mutant-proof-ports mutant-proofs-bad

mutant-proofs:
	python3 scripts/mutant_proofs.py copies --table $(MUTANT_TABLE) --lists $(SKY_LISTS) --out $(MUTANT_PROOFS)
	status=0; \
	for name in rtl $$(cat $(MUTANT_PROOFS)/entries.txt); do \
	    $(MAKE) --no-print-directory mutant-proof-side MUTANT_SIDE=$$name || status=1; \
	done; \
	python3 scripts/mutant_proofs.py table --out $(MUTANT_PROOFS) $(proof_report_fields) || status=1; \
	exit $$status

# One side: rtl, the unchanged copy, or the name of an entry. An entry's
# side ends with its netlist against the unchanged one.
MUTANT_SIDE_FOLDER = $(MUTANT_PROOFS)/$(MUTANT_SIDE)

mutant-proof-side: EQUIV_THREADS := 4
mutant-proof-side: EQUIV_WALL_S := 3600
mutant-proof-side:
	$(call proof_netlist,$(MUTANT_SIDE_FOLDER)/net,$(TOP),$(MUTANT_SIDE_FOLDER)/rtl.f,$(SKY_LIBS))
	$(call equivalence,$(call real_folder,$(MUTANT_SIDE_FOLDER))/rtl_net,$(TOP),$(MUTANT_SIDE_FOLDER)/net/net.v,$(MUTANT_SIDE_FOLDER)/rtl.f,$(SKY_LIBS),$(MUTANT_SIDE_FOLDER)/net/hints)
	test "$(MUTANT_SIDE)" = rtl || $(MAKE) --no-print-directory mutant-proof-$$(cat $(MUTANT_SIDE_FOLDER)/compare)

mutant-proof-nets: EQUIV_THREADS := 4
mutant-proof-nets: EQUIV_WALL_S := 3600
mutant-proof-nets:
	$(call netlist_equivalence,$(call real_folder,$(MUTANT_SIDE_FOLDER))/nets,$(TOP),$(MUTANT_PROOFS)/rtl/net/net.v,$(MUTANT_SIDE_FOLDER)/net/net.v,$(SKY_LIBS))

# SRAM PORTS
# Both netlists with every SRAM macro cut out. Each port's clock enable
# becomes an output, as does each port input ANDed with that enable, and
# each macro output becomes an input that both sides share.
MUTANT_CLOCKS   := clk pclk
MUTANT_PORT_CUT  = python3 scripts/sram_ports.py --top $(TOP) --lib $(SKY_LIBS) --clock $(MUTANT_CLOCKS)

mutant-proof-ports: EQUIV_THREADS := 4
mutant-proof-ports: EQUIV_WALL_S := 3600
mutant-proof-ports:
	rm -rf $(MUTANT_SIDE_FOLDER)/port_nets && mkdir -p $(MUTANT_SIDE_FOLDER)/port_nets
	$(MUTANT_PORT_CUT) --netlist $(MUTANT_PROOFS)/rtl/net/net.v --out $(MUTANT_SIDE_FOLDER)/port_nets/golden.v \
	    --report $(MUTANT_SIDE_FOLDER)/port_nets/golden_ports.txt
	$(MUTANT_PORT_CUT) --netlist $(MUTANT_SIDE_FOLDER)/net/net.v --out $(MUTANT_SIDE_FOLDER)/port_nets/candidate.v \
	    --report $(MUTANT_SIDE_FOLDER)/port_nets/candidate_ports.txt
	$(call netlist_equivalence,$(call real_folder,$(MUTANT_SIDE_FOLDER))/ports,$(TOP),$(MUTANT_SIDE_FOLDER)/port_nets/golden.v,$(MUTANT_SIDE_FOLDER)/port_nets/candidate.v,$(SKY_LIBS))

# BAD INPUT
# The slot-word compare of pred_slot_writer_0, which the bench catches,
# taken as a proof entry. make mutant-proofs must fail on it, and only
# because its netlist step ends NOT-EQUIVALENT.
MUTANT_PROOFS_BAD ?= build/mutant_proofs_bad
MUTANT_BAD_ENTRY  := pred_slot_writer_0

mutant-proofs-bad:
	python3 scripts/mutant_proofs.py bad-table --table $(MUTANT_TABLE) --name $(MUTANT_BAD_ENTRY) --write $(MUTANT_PROOFS_BAD)/table.json
	if $(MAKE) --no-print-directory mutant-proofs MUTANT_TABLE=$(MUTANT_PROOFS_BAD)/table.json \
	    MUTANT_PROOFS=$(MUTANT_PROOFS_BAD)/proofs; then \
	    echo "BAD INPUT NOT REFUSED: make mutant-proofs passed on $(MUTANT_BAD_ENTRY)"; exit 1; fi
	python3 scripts/mutant_proofs.py table --out $(MUTANT_PROOFS_BAD)/proofs $(proof_report_fields) --refused $(MUTANT_BAD_ENTRY)

# BAD INPUTS OF THE PORT COMPARE
# Two mutants of the FIFO read ports from a table of their own, each taken
# alone as a port proof entry. make mutant-proofs must fail on each, and only
# because its port step ends NOT-EQUIVALENT. The first drops the reads of
# one macro, so it differs only in cycles where the read clock is open. The
# second opens the read clock in every cycle, where the RTL opens it only to
# read.
MUTANT_PORT_BAD_TABLE  := scripts/mutants_port_bad.json
MUTANT_PORT_BAD_CHECKS := mutant-proofs-port-bad-read mutant-proofs-port-bad-clock

.PHONY: $(MUTANT_PORT_BAD_CHECKS)

mutant-proofs-port-bad-read:  MUTANT_PORT_BAD_ENTRY := fifo_read_deselect_1
mutant-proofs-port-bad-clock: MUTANT_PORT_BAD_ENTRY := fifo_read_clock_wide

$(MUTANT_PORT_BAD_CHECKS):
	python3 scripts/mutant_proofs.py bad-table --table $(MUTANT_PORT_BAD_TABLE) --name $(MUTANT_PORT_BAD_ENTRY) \
	    --write $(MUTANT_PROOFS_BAD)/$@/table.json
	if $(MAKE) --no-print-directory mutant-proofs MUTANT_TABLE=$(MUTANT_PROOFS_BAD)/$@/table.json \
	    MUTANT_PROOFS=$(MUTANT_PROOFS_BAD)/$@/proofs; then \
	    echo "BAD INPUT NOT REFUSED: make mutant-proofs passed on $(MUTANT_PORT_BAD_ENTRY)"; exit 1; fi
	python3 scripts/mutant_proofs.py table --out $(MUTANT_PROOFS_BAD)/$@/proofs $(proof_report_fields) \
	    --refused $(MUTANT_PORT_BAD_ENTRY)
