# METAL-ONLY TRIAL
# Scripted edits on the routed base outside the release sign-off. Every cell
# and every other net's wires are held, and only the edited nets are routed
# again, in a scratch session whose wiring of those nets is spliced into the
# base DEF. TRIAL_BASE names a folder with the routed base under its 6_final
# names, its views, the hints of its synthesis and its spare plan.
TRIAL        ?= build/puffin_vld_trial
TRIAL_BASE   ?= $(SKY)
TRIAL_JOBS   ?= 4
TRIAL_LEAF   ?=
TRIAL_COPY    = $(TRIAL)/base
TRIAL_START   = $(TRIAL_COPY)/6_final.def
TRIAL_VIEWS   = $(TRIAL_COPY)/views
TRIAL_ENV     = TRIAL_BASE=$(TRIAL_START) TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_SPARES=$(TRIAL_COPY)/spares.txt \
                TRIAL_LEAF=$(TRIAL_LEAF) METAL_BASE=$(TRIAL_START) METAL_VIEWS=$(TRIAL_VIEWS) METAL_RECTS=$(TRIAL_COPY)/rects.txt
TRIAL_LEFS    = $(SKY_LEFS) $(foreach sram,$(SKY_SRAMS),$(TRIAL_VIEWS)/$(sram).lef)
TRIAL_FILES   = 6_final.def 6_final.v 6_final.sdc 6_final_slow.spef 6_final_fast.spef spares.txt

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

.PHONY: trial-spare-flop trial-checks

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

# SIGN-OFF
# Frozen against the base DEF, the decks, and the clock, electrical and
# slack checks at the 75 MHz grade. The checks that depend on the grade run
# again at 90 MHz, where the base is built.
.PHONY: trial-signoff-$(1) trial-signoff-$(1)-90
trial-signoff-$(1): $(TRIAL)/$(1)/done
	signoff run signoff/puffin_vld_trial.toml --only frozen,drc,lvs,clocks,electrical,slack -j $(TRIAL_JOBS) \
	    -D layout=$(TRIAL_COPY) -D trial=$(TRIAL) -D edit=$(1) -D start=$(TRIAL_START) --out $(TRIAL)/$(1)/signoff

trial-signoff-$(1)-90: $(TRIAL)/$(1)/done
	signoff run signoff/puffin_vld_90_trial.toml --only clocks,electrical,slack -j $(TRIAL_JOBS) \
	    -D layout=$(TRIAL_COPY) -D trial=$(TRIAL) -D edit=$(1) -D start=$(TRIAL_START) --out $(TRIAL)/$(1)/signoff_90
endef

$(eval $(call trial_edit,spare_flop,trial/spare_flop.tcl))

trial-spare-flop: $(TRIAL)/spare_flop/done $(TRIAL)/spare_flop/check_flop.txt

# SPARE FLOP ON THE CLK TREE
# The edit takes the complete clk spare flop nearest to the control unit and
# moves its CLK pin from the spare tree to the nearest free-running leaf of
# the clk tree, or to the leaf that TRIAL_LEAF names, which must be one. The
# edit is not made again when only TRIAL_LEAF changes, so a named leaf needs
# a TRIAL folder of its own. The check reads the trial's netlist against the
# base netlist, with the clock trace of make gate-flops as its verdict on
# the clock.
TRIAL_FLOP := $(TRIAL)/spare_flop
FLOP_CHECK  = python3 trial/check_flop.py --base $(TRIAL_COPY)/6_final.v --record $(TRIAL_FLOP)/spare_flop.txt \
              --plan $(TRIAL_COPY)/spares.txt $(foreach lib,$(SKY_LIBS),--liberty $(lib))

$(TRIAL_FLOP)/check_flop.txt: $(TRIAL_FLOP)/done trial/check_flop.py
	$(FLOP_CHECK) --netlist $(TRIAL_FLOP)/trial.v > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# EQUIVALENCE
# Against rtl/ as it is, with the hints of the base synthesis. A base of
# another release is proved against that release's RTL (TRIAL_RTL_LISTS).
TRIAL_RTL_LISTS ?= $(SKY_LISTS)

.PHONY: trial-equiv-spare-flop
trial-equiv-spare-flop trial-equiv-flop-against: EQUIV_THREADS = $(TRIAL_JOBS)
trial-equiv-spare-flop: $(TRIAL_FLOP)/done
	$(call equivalence,$(realpath build)/$(patsubst build/%,%,$(TRIAL_FLOP))/equiv,$(TOP),$(TRIAL_FLOP)/trial.v,$(TRIAL_RTL_LISTS),$(SKY_LIBS),$(TRIAL_COPY)/hints)

# SCAN SHIFT
# The project's shift simulation on the trial's netlist, in a folder of its
# own.
.PHONY: trial-scan-spare-flop
trial-scan-spare-flop: $(TRIAL_FLOP)/done
	$(MAKE) --no-print-directory scan-sim CHECKS=$(TRIAL_FLOP)/checks CHECK_PLACED=$(TRIAL_FLOP)/trial.v

# CLOCK POWER
# Sign-off's power check on the base and on the trial at each grade, each
# run in a folder of its own. The base is judged as the edit named base,
# whose final stage is 6_final.
TRIAL_POWER := $(TRIAL)/power
trial_config_75 := signoff/puffin_vld_trial.toml
trial_config_83 := signoff/puffin_vld_83_trial.toml
trial_config_90 := signoff/puffin_vld_90_trial.toml

# $(1): base or the edit, $(2): grade.
define trial_power
$(TRIAL_POWER)/$(1)_$(2)/report.json: $(if $(filter base,$(1)),$(TRIAL_COPY)/done,$(TRIAL)/$(1)/done) $(trial_config_$(2))
	signoff run $(trial_config_$(2)) --only power -j $(TRIAL_JOBS) -D layout=$(TRIAL_COPY) -D trial=$(TRIAL) \
	    -D edit=$(1) -D final=$(if $(filter base,$(1)),6_final,trial) -D start=$(TRIAL_START) \
	    --out $(TRIAL_POWER)/$(1)_$(2) || { rm -f $$@; exit 1; }
endef

$(foreach grade,75 83 90,$(foreach layout,base spare_flop,$(eval $(call trial_power,$(layout),$(grade)))))

.PHONY: trial-power-spare-flop
trial-power-spare-flop: trial/power_table.py
	$(MAKE) --no-print-directory $(TRIAL_POWER)/base_75/report.json
	$(MAKE) --no-print-directory $(TRIAL_POWER)/spare_flop_75/report.json
	$(MAKE) --no-print-directory $(TRIAL_POWER)/base_83/report.json
	$(MAKE) --no-print-directory $(TRIAL_POWER)/spare_flop_83/report.json
	$(MAKE) --no-print-directory $(TRIAL_POWER)/base_90/report.json
	$(MAKE) --no-print-directory $(TRIAL_POWER)/spare_flop_90/report.json
	python3 trial/power_table.py --record $(TRIAL_FLOP)/spare_flop.txt \
	    $(foreach grade,75 83 90,--runs $(TRIAL_POWER)/base_$(grade) $(TRIAL_POWER)/spare_flop_$(grade)) \
	    > $(TRIAL_POWER)/clock_power.txt || { cat $(TRIAL_POWER)/clock_power.txt; exit 1; }
	cat $(TRIAL_POWER)/clock_power.txt

# BAD INPUTS
# Each must be refused: the base netlist and three moved pins by the flop
# check, the flop on pclk by the shift simulation, the edit pointed at the
# nearest gated leaf that it recorded, and one swapped gate before an output
# register by the equivalence checker.
TRIAL_BAD := $(TRIAL)/bad

$(TRIAL_BAD)/%.v: $(TRIAL_FLOP)/done trial/bad_netlist.py
	@mkdir -p $(@D)
	python3 trial/bad_netlist.py $* --netlist $(TRIAL_FLOP)/trial.v --record $(TRIAL_FLOP)/spare_flop.txt -o $@

.PHONY: trial-bad-spare-flop trial-bad-leaf-spare-flop trial-bad-equiv-spare-flop trial-bad-power-spare-flop \
    trial-equiv-flop-against
trial-bad-spare-flop: $(TRIAL_FLOP)/done $(foreach case,gated pclk gate_open,$(TRIAL_BAD)/$(case).v)
	for case in base:$(TRIAL_COPY)/6_final.v:'behind the clock gate clk_spare_gate' \
	            gated:$(TRIAL_BAD)/gated.v:'behind the clock gate' \
	            pclk:$(TRIAL_BAD)/pclk.v:'which the clock trace reaches from pclk' \
	            gate_open:$(TRIAL_BAD)/gate_open.v:'clk_spare_gate/GATE is on'; do \
	    name=$${case%%:*}; rest=$${case#*:}; netlist=$${rest%%:*}; line=$${rest#*:}; \
	    if $(FLOP_CHECK) --netlist $$netlist > $(TRIAL_BAD)/$$name.txt; then \
	        echo "$$name: the flop check passed"; exit 1; fi; \
	    grep -qF -- "$$line" $(TRIAL_BAD)/$$name.txt || { cat $(TRIAL_BAD)/$$name.txt; exit 1; }; \
	    echo "$$name: $$(grep -F -m 1 -- "$$line" $(TRIAL_BAD)/$$name.txt)"; \
	done
	if $(MAKE) --no-print-directory scan-sim CHECKS=$(TRIAL_BAD)/scan CHECK_PLACED=$(TRIAL_BAD)/pclk.v \
	    > $(TRIAL_BAD)/scan_pclk.log 2>&1; then echo "pclk: the shift simulation passed"; exit 1; fi
	grep -m 1 'is clocked from pclk, not clk' $(TRIAL_BAD)/scan_pclk.log

# The edit runs in a subshell, so that its refusal stops only the subshell.
trial-bad-leaf-spare-flop: $(TRIAL_FLOP)/done
	@mkdir -p $(TRIAL_BAD)/leaf
	leaf=$$(awk '$$1 == "gated" { print $$2 }' $(TRIAL_FLOP)/spare_flop.txt); \
	test -n "$$leaf" || { echo "leaf: the record names no gated leaf"; exit 1; }; \
	if ( $(TRIAL_ENV) TRIAL_LEAF=$$leaf METAL_OUT=$(TRIAL_BAD)/leaf METAL_EDIT=trial/spare_flop.tcl \
	     $(call check_layout,eco/metal_route.tcl,$(TRIAL_BAD)/leaf/route.log) ) > /dev/null; then \
	    echo "leaf: the edit took the gated leaf $$leaf"; exit 1; fi; \
	grep -m 1 "metal: $$leaf is behind the clock gate" $(TRIAL_BAD)/leaf/route.log

trial-bad-equiv-spare-flop: $(TRIAL_BAD)/swapped_gate.v
	if $(MAKE) --no-print-directory trial-equiv-flop-against TRIAL_AGAINST=$< > $(TRIAL_BAD)/equiv_swapped_gate.log 2>&1; then \
	    echo "swapped_gate: the equivalence passed"; exit 1; fi
	grep -E 'Verdict: NOT-EQUIVALENT' $(TRIAL_BAD)/equiv_swapped_gate.log

# The power table must refuse the trial's layout sign-off, which has no
# power check.
trial-bad-power-spare-flop: trial/power_table.py
	@mkdir -p $(TRIAL_BAD)
	if python3 trial/power_table.py --record $(TRIAL_FLOP)/spare_flop.txt \
	    --runs $(TRIAL_POWER)/base_75 $(TRIAL_FLOP)/signoff > $(TRIAL_BAD)/power.txt; then \
	    echo "power: the table passed"; exit 1; fi
	grep 'signoff/report.json: no power check' $(TRIAL_BAD)/power.txt

trial-equiv-flop-against:
	$(call equivalence,$(realpath build)/$(patsubst build/%,%,$(TRIAL_BAD))/equiv,$(TOP),$(TRIAL_AGAINST),$(TRIAL_RTL_LISTS),$(SKY_LIBS),$(TRIAL_COPY)/hints)

# ALL CHECKS
# One sign-off run at a time, since drc takes most of the machine.
trial-checks: trial-spare-flop
	$(MAKE) trial-signoff-spare_flop
	$(MAKE) trial-signoff-spare_flop-90
	$(MAKE) trial-power-spare-flop
	$(MAKE) trial-equiv-spare-flop trial-scan-spare-flop
	$(MAKE) trial-bad-spare-flop trial-bad-leaf-spare-flop trial-bad-equiv-spare-flop trial-bad-power-spare-flop
