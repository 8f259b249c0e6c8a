# HAND-OFF VIEWS
# Everything that the SoC takes, in one folder and under the block's name.
# Timing views are written in the two modes of sign-off, func and shift, at
# each grade (90 for 11.11 ns, 83 for 12.0 ns, 75 for 13.33 ns), from the
# routed database. Each Liberty view is written in a session of its own with
# one corner loaded, since with several the fast view took the slow
# clock-to-output.
HANDOFF      := $(SKY)/handoff
HANDOFF_LOGS := $(SKY)/handoff_logs

CORNER_slow    := ss_100C_1v60
CORNER_typical := tt_025C_1v80
CORNER_fast    := ff_n40C_1v95
VIEW_MODES     := func_90 func_83 func_75 shift_90 shift_83 shift_75
VIEWS_func_90  := slow typical fast
VIEWS_func_83  := slow typical fast
VIEWS_func_75  := slow typical fast
VIEWS_shift_90 := slow fast
VIEWS_shift_83 := slow fast
VIEWS_shift_75 := slow fast

HANDOFF_GDS     := $(HANDOFF)/$(TOP).gds
HANDOFF_LEF     := $(HANDOFF)/$(TOP).lef
HANDOFF_NETLIST := $(HANDOFF)/$(TOP).v
HANDOFF_PG      := $(HANDOFF)/$(TOP)_pg.v
HANDOFF_SPEF    := $(foreach corner,slow typical fast,$(HANDOFF)/$(TOP)_$(CORNER_$(corner)).spef)
HANDOFF_SDC     := $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_LIB     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEWS_$(mode)),$(HANDOFF)/$(TOP)_$(mode)_$(CORNER_$(corner)).lib))
HANDOFF_IHP     := $(HANDOFF)/$(TOP)_ihp.v

.PHONY: handoff-gds handoff-lef handoff-netlist handoff-pg-netlist handoff-spef handoff-sdc handoff-lib handoff-ihp check-views

handoff: handoff-gds handoff-lef handoff-netlist handoff-pg-netlist handoff-spef handoff-sdc handoff-lib handoff-ihp

handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-pg-netlist: $(HANDOFF_PG)
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_SDC)
handoff-lib: $(HANDOFF_LIB)
handoff-ihp: $(HANDOFF_IHP)

# COPIES
# The final stage and the GDS merge write these. Copies rather than links, so
# that a later run of the stage, which writes the same files in place, can't
# change a view that was handed off.
$(HANDOFF_GDS): $(SKY)/$(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(SKY)/$(FINAL).odb
	@mkdir -p $(@D)
	cp $(SKY)/$(FINAL).v $@

define spef_copy
$(HANDOFF)/$(TOP)_$(CORNER_$(1)).spef: $(SKY)/$(FINAL).odb
	@mkdir -p $$(@D)
	cp $(SKY)/$(FINAL)_$(1).spef $$@
endef
$(foreach corner,slow typical fast,$(eval $(call spef_copy,$(corner))))

# The IHP reference of the release.
$(HANDOFF_IHP): $(IHP)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(SKY)/$(FINAL).lef: $(SKY)/$(FINAL).odb flow/abstract.tcl
	$(call layout,flow/abstract.tcl,$(SKY)/$(FINAL)_lef.log)

$(HANDOFF_LEF): $(SKY)/$(FINAL).lef
	@mkdir -p $(@D)
	cp $< $@

# NETLIST WITH SUPPLIES
$(HANDOFF_PG): $(SKY)/$(FINAL).odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_NETLIST=$@ $(call layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/$(TOP)_pg.log)

# SDC BY MODE AND GRADE
# Read on the routed design with the mode's case analysis and written out
# with every port budget resolved to a number and a reference pin.
$(HANDOFF)/$(TOP)_%.sdc: $(SKY)/$(FINAL).odb $(SKY)/views/done constraints/%.sdc $(SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_MODE=$* VIEW_SDC=$@ $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(TOP)_$*_sdc.log)

# LIBERTY BY MODE, GRADE AND CORNER
# $(1): mode, $(2): corner of the flow.
define liberty_view
$(HANDOFF)/$(TOP)_$(1)_$(CORNER_$(2)).lib: $(SKY)/$(FINAL).odb $(SKY)/views/done $(HANDOFF)/$(TOP)_$(1).sdc flow/handoff_lib.tcl
	@mkdir -p $(HANDOFF_LOGS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(HANDOFF)/$(TOP)_$(1).sdc VIEW_LIB=$$@ \
	    VIEW_COPY=$(HANDOFF_LOGS)/$(TOP)_$(1)_$(CORNER_$(2)).sdc \
	    $$(call layout,flow/handoff_lib.tcl,$(HANDOFF_LOGS)/$(TOP)_$(1)_$(CORNER_$(2)).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEWS_$(mode)),$(eval $(call liberty_view,$(mode),$(corner)))))

# VIEW CHECK
# OpenSTA times the hand-off netlist with each view's SPEF and SDC and
# compares the port arcs of the view with it. One line a view, then PASS or
# FAIL.
check-views: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) $(SKY)/views/done scripts/check_views.tcl
	HANDOFF=$(HANDOFF) CHECK_LOGS=$(HANDOFF_LOGS)/check CHECK_THREADS=$(CHECK_THREADS) \
	    sta -no_init -no_splash -exit scripts/check_views.tcl
