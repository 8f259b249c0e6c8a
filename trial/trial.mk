# METAL-ONLY TRIAL
# Scripted edits on the routed base outside the release sign-off. Every cell
# and every other net's wires are held, and only the edited nets are routed
# again, in a scratch session whose wiring of those nets is spliced into the
# base DEF. TRIAL_BASE=build/ref13 TRIAL=build/trial_dev runs the surrogate
# on the copy of release 1.3, whose 6_final stage has no revision cells.
TRIAL        ?= build/puffin_vld_trial
TRIAL_BASE   ?= $(SKY)
TRIAL_JOBS   ?= 4
TRIAL_COPY    = $(TRIAL)/base
TRIAL_START   = $(TRIAL_COPY)/6_final.def
TRIAL_VIEWS   = $(TRIAL_COPY)/views
TRIAL_ENV     = TRIAL_BASE=$(TRIAL_START) TRIAL_VIEWS=$(TRIAL_VIEWS) \
                METAL_BASE=$(TRIAL_START) METAL_VIEWS=$(TRIAL_VIEWS) METAL_RECTS=$(TRIAL_COPY)/rects.txt
TRIAL_LEFS    = $(SKY_LEFS) $(foreach sram,$(SKY_SRAMS),$(TRIAL_VIEWS)/$(sram).lef)
TRIAL_FILES   = 6_final.def 6_final.v 6_final.sdc 6_final_slow.spef 6_final_fast.spef

# BASE COPY
# The trial reads a copy of the base in its own folder. The base is named by
# its sums alone, so that make never tries to build it from here.
$(TRIAL)/base.sum: FORCE
	$(call sum_of,$(addprefix $(TRIAL_BASE)/,$(TRIAL_FILES)) $(TRIAL_BASE)/views/done $(wildcard $(TRIAL_BASE)/hints/*),$(TRIAL_BASE))

$(TRIAL_COPY)/done: $(TRIAL)/base.sum eco/def_rects.py
	rm -rf $(TRIAL_COPY) && mkdir -p $(TRIAL_COPY)
	cp $(addprefix $(TRIAL_BASE)/,$(TRIAL_FILES)) $(TRIAL_COPY)/
	cp -rL $(TRIAL_BASE)/views $(TRIAL_BASE)/hints $(TRIAL_COPY)/
	python3 eco/def_rects.py $(TRIAL_START) -o $(TRIAL_COPY)/rects.txt
	touch $@

$(TRIAL_COPY)/spares.txt: $(TRIAL_COPY)/done
	cp $(TRIAL_BASE)/spares.txt $@

# CELL AND MEMORY MODELS
# As in the project's own checks, with the SRAM models kept quiet.
TRIAL_SRAM_MODELS := $(foreach sram,$(SKY_SRAMS),$(TRIAL)/models/$(sram).v)
TRIAL_MODELS := $(TRIAL_SRAM_MODELS) \
    $(SKY_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
    $(SKY_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

$(TRIAL)/models/%.v: $(SKY_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

.PHONY: trial-revision trial-spare-pair trial-surrogate trial-checks trial-id-base trial-id-rtl

# EDIT, ROUTE AND SPLICE
# $(1): edit, $(2): its edit file.
define trial_edit
$(TRIAL)/$(1)/route.def: $(TRIAL_COPY)/done $(2) eco/metal_route.tcl
	@mkdir -p $(TRIAL)/$(1)
	$(TRIAL_ENV) METAL_OUT=$(TRIAL)/$(1) METAL_EDIT=$(2) $$(call check_layout,eco/metal_route.tcl,$(TRIAL)/$(1)/route.log)
	grep '^metal:' $(TRIAL)/$(1)/route.log

$(TRIAL)/$(1)/trial.def: $(TRIAL)/$(1)/route.def eco/splice_def.py eco/def_text.py
	python3 eco/splice_def.py --base $(TRIAL_START) --route $$< --nets $(TRIAL)/$(1)/edited_nets.txt \
	    --drc $(TRIAL)/$(1)/route_drc.rpt -o $$@.new
	mv $$@.new $$@

# The base has no antenna fault, so the trial may have none.
$(TRIAL)/$(1)/trial.v: $(TRIAL)/$(1)/trial.def trial/trial_views.tcl
	$(TRIAL_ENV) TRIAL_OUT=$(TRIAL)/$(1) $$(call check_layout,trial/trial_views.tcl,$(TRIAL)/$(1)/views.log)
	grep -q 'Found 0 net violations' $(TRIAL)/$(1)/views.log || { grep ANT- $(TRIAL)/$(1)/views.log; exit 1; }

$(TRIAL)/$(1)/trial.gds: $(TRIAL)/$(1)/trial.def flow/gds.py
	python3 flow/gds.py --def $$< --top $(TOP) $(foreach lef,$(TRIAL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--gds $(gds)) -o $$@ > $(TRIAL)/$(1)/gds.log 2>&1 \
	    || { tail -30 $(TRIAL)/$(1)/gds.log; exit 1; }
	tail -1 $(TRIAL)/$(1)/gds.log

$(TRIAL)/$(1)/moved.txt: $(TRIAL)/$(1)/trial.def eco/def_diff.py eco/def_text.py
	python3 eco/def_diff.py --base $(TRIAL_START) --edit $$< --edited $(TRIAL)/$(1)/edited_nets.txt > $$@.new \
	    || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

$(TRIAL)/$(1)/done: $(TRIAL)/$(1)/trial.gds $(TRIAL)/$(1)/trial.v $(TRIAL)/$(1)/moved.txt
	touch $$@

# FROZEN, DRC AND LVS
.PHONY: trial-signoff-$(1)
trial-signoff-$(1): $(TRIAL)/$(1)/done
	signoff run signoff/puffin_vld_trial.toml --only frozen,drc,lvs -j $(TRIAL_JOBS) \
	    -D layout=$(TRIAL_COPY) -D trial=$(TRIAL) -D edit=$(1) -D start=$(TRIAL_START) --out $(TRIAL)/$(1)/signoff
endef

$(eval $(call trial_edit,revision,trial/revision.tcl))
$(eval $(call trial_edit,spare_pair,$(TRIAL)/spare_pair/edit.tcl))
$(eval $(call trial_edit,surrogate,trial/surrogate.tcl))

trial-revision: $(TRIAL)/revision/done
trial-spare-pair: $(TRIAL)/spare_pair/done
trial-surrogate: $(TRIAL)/surrogate/done

# SPARE INVERTER PAIR
# A data net with slack to spare, whose driver and load sit beside one
# cluster of spare cells, gets two of the cluster's inverters in series.
$(TRIAL)/spare_pair/candidates.txt: $(TRIAL_COPY)/spares.txt trial/spare_pair.py eco/def_text.py
	@mkdir -p $(@D)
	python3 trial/spare_pair.py candidates --def $(TRIAL_START) --spares $(TRIAL_COPY)/spares.txt -o $@

$(TRIAL)/spare_pair/slack.txt: $(TRIAL)/spare_pair/candidates.txt trial/trial_slack.tcl eco/open_def.tcl
	$(TRIAL_ENV) TRIAL_OUT=$(TRIAL)/spare_pair TRIAL_SPEF=$(TRIAL_COPY)/6_final \
	    $(call check_layout,trial/trial_slack.tcl,$(TRIAL)/spare_pair/slack.log)

$(TRIAL)/spare_pair/edit.tcl: $(TRIAL)/spare_pair/slack.txt trial/spare_pair.py
	python3 trial/spare_pair.py pick --candidates $(TRIAL)/spare_pair/candidates.txt \
	    --slack $< -o $@
	cat $@

# RTL WITH REVISION 0x03
# A copy of rtl/ in which bit 1 takes its tie cell's HI pin. The sed must
# change exactly that one line.
TRIAL_RTL       := $(TRIAL)/rtl_revision
TRIAL_RTL_LISTS := $(TRIAL_RTL)/rtl/common.f $(TRIAL_RTL)/rtl/sky130/kit.f

$(TRIAL_RTL)/done: $(shell find rtl -type f | sort)
	rm -rf $(TRIAL_RTL) && mkdir -p $(TRIAL_RTL)
	cp -r rtl $(TRIAL_RTL)/
	sed -i -e 's/u_bit1 (\.HI (), \.LO (revision\[1\]));/u_bit1 (.HI (revision[1]), .LO ());/' \
	    -e 's/The byte reads 0x01\./The byte reads 0x03./' $(TRIAL_RTL)/rtl/sky130/puffin_revision.v
	test "$$(diff rtl/sky130/puffin_revision.v $(TRIAL_RTL)/rtl/sky130/puffin_revision.v | grep -c '^>')" = 2
	grep -q 'u_bit1 (.HI (revision\[1\]), .LO ());' $(TRIAL_RTL)/rtl/sky130/puffin_revision.v
	for list in rtl/common.f rtl/sky130/kit.f; do \
	    sed 's|^rtl/|$(TRIAL_RTL)/rtl/|' $$list > $(TRIAL_RTL)/$$list || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE COPY
# The checker follows a synthesis of the RTL it is given. With the hints of
# the base synthesis it found no proof in 2,381 s, so the copy is
# synthesized with the flow's settings for hints of its own.
TRIAL_RTL_SYNTH := $(TRIAL)/rtl_revision_synth

$(TRIAL_RTL_SYNTH)/1_synth.v: $(TRIAL_RTL)/done $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(TRIAL_RTL_SYNTH)
	$(call synthesize,$(TRIAL_RTL_SYNTH),$(subst SYNTH_FILELISTS='$(SKY_LISTS)',SYNTH_FILELISTS='$(TRIAL_RTL_LISTS)',$(SKY_SYNTH)))

# EQUIVALENCE
# The revision trial against the copy with 0x03, the spare pair against
# rtl/ as it is.
.PHONY: trial-equiv-revision trial-equiv-spare-pair trial-equiv-surrogate
trial-equiv-revision trial-equiv-spare-pair trial-equiv-surrogate: EQUIV_THREADS = $(TRIAL_JOBS)

trial-equiv-revision: $(TRIAL)/revision/done $(TRIAL_RTL_SYNTH)/1_synth.v
	$(call equivalence,$(realpath build)/$(patsubst build/%,%,$(TRIAL))/revision/equiv,$(TOP),$(TRIAL)/revision/trial.v,$(TRIAL_RTL_LISTS),$(SKY_LIBS),$(TRIAL_RTL_SYNTH)/hints)

# The same trial netlist against rtl/ as it is must differ, at ID bit 1.
.PHONY: trial-equiv-revision-released
trial-equiv-revision-released: EQUIV_THREADS = $(TRIAL_JOBS)
trial-equiv-revision-released: $(TRIAL)/revision/done $(SKY)/1_synth.v
	if $(MAKE) --no-print-directory trial-equiv-revision-against > $(TRIAL)/equiv_revision_released.log 2>&1; then \
	    echo "the revision trial passed against the released RTL"; exit 1; fi
	grep -E 'Verdict|differ' $(TRIAL)/equiv_revision_released.log | head -5

.PHONY: trial-equiv-revision-against
trial-equiv-revision-against:
	$(call equivalence,$(realpath build)/$(patsubst build/%,%,$(TRIAL))/revision/equiv_released,$(TOP),$(TRIAL)/revision/trial.v,$(SKY_LISTS),$(SKY_LIBS),$(SKY)/hints)

TRIAL_SPARE_LISTS ?= $(SKY_LISTS)
trial-equiv-spare-pair: $(TRIAL)/spare_pair/done
	$(call equivalence,$(realpath build)/$(patsubst build/%,%,$(TRIAL))/spare_pair/equiv,$(TOP),$(TRIAL)/spare_pair/trial.v,$(TRIAL_SPARE_LISTS),$(SKY_LIBS),$(TRIAL_COPY)/hints)

TRIAL_SURROGATE_LISTS ?= $(SKY_LISTS)
trial-equiv-surrogate: $(TRIAL)/surrogate/done
	$(call equivalence,$(realpath build)/$(patsubst build/%,%,$(TRIAL))/surrogate/equiv,$(TOP),$(TRIAL)/surrogate/trial.v,$(TRIAL_SURROGATE_LISTS),$(SKY_LIBS),$(TRIAL_COPY)/hints)

# ID READ
# The bench reads ID after reset and expects 0x50560103. On the base netlist
# it must fail, and it must say what it read.
.PHONY: trial-id-revision
trial-id-revision: $(TRIAL)/revision/done $(TRIAL_SRAM_MODELS)
	$(call check_list,$(TRIAL)/id_read/revision.f,trial/id_read_tb.sv $(TRIAL)/revision/trial.v,,$(TRIAL_MODELS))
	$(call check_sim,id_read_tb,$(TRIAL)/id_read/revision.f,$(TRIAL_JOBS)) > $(TRIAL)/id_read/revision.log 2>&1 \
	    || { tail -20 $(TRIAL)/id_read/revision.log; exit 1; }
	grep 'ID reads' $(TRIAL)/id_read/revision.log

trial-id-base: $(TRIAL_COPY)/done $(TRIAL_SRAM_MODELS)
	$(call check_list,$(TRIAL)/id_read/base.f,trial/id_read_tb.sv $(TRIAL_COPY)/6_final.v,,$(TRIAL_MODELS))
	if $(call check_sim,id_read_tb,$(TRIAL)/id_read/base.f,$(TRIAL_JOBS)) > $(TRIAL)/id_read/base.log 2>&1; then \
	    echo "the ID bench passed on the base netlist"; exit 1; fi
	grep 'ID reads .* expected 50560103' $(TRIAL)/id_read/base.log

trial-id-rtl: $(TRIAL_RTL)/done $(TRIAL_SRAM_MODELS)
	$(call check_list,$(TRIAL)/id_read/rtl.f,trial/id_read_tb.sv,$(TRIAL_RTL_LISTS),$(TRIAL_MODELS))
	$(call check_sim,id_read_tb,$(TRIAL)/id_read/rtl.f,$(TRIAL_JOBS)) > $(TRIAL)/id_read/rtl.log 2>&1 \
	    || { tail -20 $(TRIAL)/id_read/rtl.log; exit 1; }
	grep 'ID reads' $(TRIAL)/id_read/rtl.log

# ALL CHECKS
# One sign-off run at a time, since drc takes most of the machine.
trial-checks: trial-revision trial-spare-pair
	$(MAKE) trial-signoff-revision
	$(MAKE) trial-signoff-spare_pair
	$(MAKE) trial-equiv-revision trial-equiv-spare-pair trial-equiv-revision-released
	$(MAKE) trial-id-rtl trial-id-revision trial-id-base
