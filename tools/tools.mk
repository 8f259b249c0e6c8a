# Command lines of the team's tools. The Makefile sets the design's inputs
# and calls these. README.rst gives versions and the step each tool runs.

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 3600

# SYNTHESIS
# $(1): output folder, $(2): the SYNTH_* settings that tools/synth.tcl reads.
define synthesize
	$(2) SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
	    gatesyn --run-record $(1)/synth_record.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-2]\]' $(1)/synth.log || true
endef

# LAYOUT
# $(1): script, $(2): log. Every stage is one session of the router.
define layout
	laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -30 $(2); exit 1; }
endef

# PICTURE
# The router draws no picture, so OpenROAD draws the placed DEF.
define picture
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	    || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# $(1): real work folder, $(2): top, $(3): netlist, $(4): RTL file lists,
# $(5): Liberty files, $(6): hints of the synthesis run.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down. Scan and test
# mode are held off, and the scan outputs are taken off both sides. Both
# resets are named, since the datapath registers have none. The RTL reads
# past the end of some arrays, which the reference gives as x, so an x of
# the reference may take any value.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(6) $(1)/in/hints
	python3 flow/remove_ports.py --top $(2) --port scan_out $(3) $(1)/in/net.v
	gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out --all-boxes \
	    --findings $(1)/in/ref_findings.txt -o $(1)/in/ref.v $(shell cat $(4)) > $(1)/ref.log 2>&1 \
	    || { tail -30 $(1)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv_report.json"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -20 equiv.out; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
