# CLOCK GATES
# Enable duty of every clock gate and SRAM port on the workload run, and the
# flops and tree buffers behind every gate cell of a netlist, with the flops
# of each unit. Both read build/puffin_vld and never rebuild it.
GATES          := build/gates
GATE_PROBE     ?= scripts/gate_duty.sv
GATE_MODULE    := scripts/gate_duty.sv
GATE_RUN       ?= +test=workload
GATE_TIMEOUT_S ?= 600
GATE_NETLIST   ?= $(CHECK_SKY)/1_synth.v

.PHONY: gate-duty gate-flops gate-candidates

# The SRAM models get their own quiet copies, so this target writes only
# under build/gates.
GATE_MODELS := $(patsubst $(CHECKS)/models/%,$(GATES)/models/%,$(CHECK_SKY_MODELS))

$(GATES)/models/%.v: $(CHECK_SKY_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# ENABLE DUTY
gate-duty: $(filter $(GATES)/models/%,$(GATE_MODELS))
	$(call check_list,$(GATES)/duty.f,$(CHECK_BENCH),$(CHECK_RTL_LISTS),$(GATE_MODELS) $(filter-out $(GATE_PROBE),$(GATE_MODULE)) $(GATE_PROBE))
	python3 scripts/gate_duty.py --probe $(GATE_PROBE) --list $(GATES)/duty.f --out $(GATES) \
	    --scope puffin_vld_tb.dut --timeout $(GATE_TIMEOUT_S) \
	    --sim '$(call check_sim,puffin_vld_tb,$(GATES)/duty.f,$(CHECK_THREADS))' $(GATE_RUN)

# CANDIDATE GROUPS
# The write duty of the largest free-running register groups and of the
# enables that a gate would take for them, on the same run.
gate-candidates:
	$(MAKE) gate-duty GATE_PROBE=scripts/gate_candidates.sv GATES=$(GATES)/candidates

# FLOPS PER GATE
gate-flops:
	@mkdir -p $(GATES)
	python3 scripts/gate_flops.py --netlist $(GATE_NETLIST) $(foreach lib,$(SKY_LIBS),--liberty $(lib)) \
	    --out $(GATES)
