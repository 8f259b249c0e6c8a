# TOP STORE READ ENABLE
# The prediction unit with IHP macros that may read during any write, against
# the unit as it is. The control runs first, on a copy of the unit that
# accepts a job while a write waits. The target passes only where the design
# is proved and the control ends in a counterexample.
TOP_STORE_PROOF := build/proofs/top_store
TOP_STORE_RTL   := rtl/ihp/puffin_clock_gate.v rtl/puffin_pred_inverse.v rtl/puffin_pred_lane.v \
                   rtl/puffin_pred.v rtl/ihp/puffin_mem_top.v scripts/top_store_models.v
TOP_STORE_START := --start capture --start u_mem_top.u_sram0.read_word --start u_mem_top.u_sram1.read_word

# $(1): case folder, $(2): RTL files. The status of the solver run is left
# in the folder as sby.rc.
define top_store_case
	printf '$(CURDIR)/%s\n' $(2) > $(1)/pred.f
	PROOF_CASE=$(1) yosys -q -l $(1)/build.log -c scripts/top_store_build.tcl
	python3 scripts/top_store_proof.py $(1)/sides.json $(1)/top_store_proof.v $(TOP_STORE_START)
	cp scripts/top_store_read.sby $(1)/
	cd $(1) && { sby -f top_store_read.sby > sby.log 2>&1; echo $$? > sby.rc; }
	grep -E 'summary: (engine|counterexample|  failed)|DONE' $(1)/sby.log || true
endef

.PHONY: prove-top-store
prove-top-store:
	rm -rf $(TOP_STORE_PROOF) && mkdir -p $(TOP_STORE_PROOF)/control $(TOP_STORE_PROOF)/design

	sed 's/^\(    assign job_ready = (count != 3.d4)\) & ~write_valid;/\1;/' rtl/puffin_pred.v \
	    > $(TOP_STORE_PROOF)/control/puffin_pred.v
	! cmp -s rtl/puffin_pred.v $(TOP_STORE_PROOF)/control/puffin_pred.v
	$(call top_store_case,$(TOP_STORE_PROOF)/control,$(subst rtl/puffin_pred.v,$(TOP_STORE_PROOF)/control/puffin_pred.v,$(TOP_STORE_RTL)))

	$(call top_store_case,$(TOP_STORE_PROOF)/design,$(TOP_STORE_RTL))

	@if [ "$$(cat $(TOP_STORE_PROOF)/design/sby.rc)" = 0 ] && grep -q 'DONE (PASS' $(TOP_STORE_PROOF)/design/sby.log \
	    && [ "$$(cat $(TOP_STORE_PROOF)/control/sby.rc)" = 2 ] && grep -q 'DONE (FAIL' $(TOP_STORE_PROOF)/control/sby.log; then \
	    echo "prove-top-store: PASS (design proved, control failed as it must)"; \
	else \
	    echo "prove-top-store: FAIL (design status $$(cat $(TOP_STORE_PROOF)/design/sby.rc), control status $$(cat $(TOP_STORE_PROOF)/control/sby.rc); see sby.log in $(TOP_STORE_PROOF))"; \
	    exit 1; \
	fi
