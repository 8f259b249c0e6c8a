# CLOCK GATES
# Enable duty of every clock gate and SRAM port on the bench runs, held to
# its committed record, and the flops and tree buffers behind every gate
# cell of a netlist, with the flops of each unit. Neither rebuilds
# build/puffin_vld, which only the flops read.
GATES          := build/gates
GATE_PROBE     ?= scripts/gate_duty.sv
GATE_MODULE    := scripts/gate_duty.sv
GATE_RUN       ?= +test=workload +period_ns=13.33
GATE_RTL_LISTS ?= $(CHECK_RTL_LISTS)
GATE_TIMEOUT_S ?= 600
GATE_NETLIST   ?= $(CHECK_SKY)/1_synth.v

# DUTY RECORD
# Every duty of a run must stay within GATE_TOLERANCE of its figure in the
# record. The record holds the workload run, on which power is taken, and
# the inter run, whose P picture mixes inter and intra blocks, so that the
# intra term of the column gates is seen too. Both are held at each grade.
# The runs are deterministic, so the recorded RTL repeats every count
# exactly. A tolerance of 0.0005 (3.8 of the 7,531 clk cycles of the
# workload at 12.0 ns) lets a change elsewhere move a run by a few cycles
# without a new record, and lies well below the rise of any widened enable
# seen.
GATE_RECORD    ?= scripts/gate_duty_record.txt
GATE_TOLERANCE ?= 0.0005
GATE_WRITE     ?=
GATE_TESTS     := workload inter
GATE_PERIODS   := 11.11 12.0 13.33
GATE_CHECKS    := $(foreach test,$(GATE_TESTS),$(foreach period,$(GATE_PERIODS),gate-duty-$(test)-$(period)))

.PHONY: gate-duty gate-duty-all gate-duty-record gate-duty-bad gate-flops gate-candidates $(GATE_CHECKS)

# The SRAM models get their own quiet copies, so this target writes only
# under build/gates.
GATE_MODELS := $(patsubst $(CHECKS)/models/%,$(GATES)/models/%,$(CHECK_SKY_MODELS))

$(GATES)/models/%.v: $(CHECK_SKY_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# ENABLE DUTY
# GATE_WRITE names a record to write in place of the check, and an empty
# GATE_RECORD leaves the record out.
GATE_AGAINST = $(if $(GATE_WRITE),--write-record $(GATE_WRITE),$(if $(GATE_RECORD),--record $(GATE_RECORD) --tolerance $(GATE_TOLERANCE)))

gate-duty: $(filter $(GATES)/models/%,$(GATE_MODELS))
	$(call check_list,$(GATES)/duty.f,$(CHECK_BENCH),$(GATE_RTL_LISTS),$(GATE_MODELS) $(filter-out $(GATE_PROBE),$(GATE_MODULE)) $(GATE_PROBE))
	python3 scripts/gate_duty.py --probe $(GATE_PROBE) --list $(GATES)/duty.f --out $(GATES) \
	    --scope puffin_vld_tb.dut --timeout $(GATE_TIMEOUT_S) $(GATE_AGAINST) \
	    --sim '$(call check_sim,puffin_vld_tb,$(GATES)/duty.f,$(CHECK_THREADS))' $(GATE_RUN)

# EVERY RECORDED RUN
# One folder a run, named after the test and period (gate-duty-workload-12.0
# writes to build/gates/workload-12.0).
$(GATE_CHECKS): gate-duty-%:
	$(MAKE) gate-duty GATES=$(GATES)/$* \
	    GATE_RUN='+test=$(word 1,$(subst -, ,$*)) +period_ns=$(word 2,$(subst -, ,$*))'

gate-duty-all: $(GATE_CHECKS)

# RECORD
# Every run into a new record, which then replaces the committed one and is
# checked at once.
GATE_NEW_RECORD := $(GATES)/record/gate_duty_record.txt

gate-duty-record:
	rm -f $(GATE_NEW_RECORD)
	$(foreach check,$(GATE_CHECKS),$(MAKE) $(check) GATES=$(GATES)/record GATE_WRITE=$(GATE_NEW_RECORD) &&) true
	cp $(GATE_NEW_RECORD) $(GATE_RECORD)
	$(MAKE) gate-duty-all

# BAD INPUT
# A copy of the RTL whose ring entry 5 gate drops the write pointer term,
# so it opens whenever the head is full. The flops keep their own enable and
# the bench passes, and the workload run must fail at every grade on that
# gate's duty alone.
GATE_BAD       := $(GATES)/bad
GATE_BAD_PATCH := scripts/trials/gate_duty_bad/ring_entry_wide.diff
GATE_BAD_NAME  := u_vlc.g_ring[5].u_gate
GATE_BAD_GATE  := u_vlc\.g_ring\[5\]\.u_gate enable

gate-duty-bad:
	rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)
	cp --parents $$(cat $(CHECK_RTL_LISTS)) $(GATE_BAD)
	patch --fuzz=0 -d $(GATE_BAD) -p1 < $(GATE_BAD_PATCH)
	sed 's|^|$(GATE_BAD)/|' $(CHECK_RTL_LISTS) > $(GATE_BAD)/rtl.f
	@for period in $(GATE_PERIODS); do \
	    log=$(GATE_BAD)/workload-$$period.log; \
	    if $(MAKE) gate-duty-workload-$$period GATES=$(GATE_BAD) GATE_RTL_LISTS=$(GATE_BAD)/rtl.f > $$log 2>&1; then \
	        echo "gate-duty-bad: FAIL, make gate-duty passes on the widened copy at $$period ns (log $$log)"; exit 1; \
	    fi; \
	    grep '^gate_duty: ' $$log; \
	    grep -qE '^gate_duty: $(GATE_BAD_GATE): duty .* above the record by more than' $$log \
	        && ! grep '^gate_duty: ' $$log | grep -vE '^gate_duty: ($(GATE_BAD_GATE): duty |FAIL in )' \
	        || { echo "gate-duty-bad: FAIL, make gate-duty did not fail on the duty of $(GATE_BAD_NAME) alone at $$period ns"; exit 1; }; \
	done
	@echo "gate-duty-bad: PASS, make gate-duty fails on the widened copy at the duty of $(GATE_BAD_NAME) alone at every grade ($(GATE_PERIODS) ns)"

# CANDIDATE GROUPS
# The write duty of the largest free-running register groups and of the
# enables that a gate would take for them, on the same run.
gate-candidates:
	$(MAKE) gate-duty GATE_PROBE=scripts/gate_candidates.sv GATES=$(GATES)/candidates GATE_RECORD=

# FLOPS PER GATE
gate-flops:
	@mkdir -p $(GATES)
	python3 scripts/gate_flops.py --netlist $(GATE_NETLIST) $(foreach lib,$(SKY_LIBS),--liberty $(lib)) \
	    --out $(GATES)
