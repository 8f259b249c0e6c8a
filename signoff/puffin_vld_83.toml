# Puffin-VLD on sky130hd, release 6.1 at 83 MHz, judged at 12.0 ns: the
# metal-only ECO on the release 6.0 layout, the base of three grades.
include = ["signoff/puffin_vld_83.limits.toml", "signoff/puffin_vld_common.toml"]
design = "designs/puffin_vld_83.json"

# The rtl check's SAT step ran out of time on a loaded machine and left
# 2,393 compare points to random cycles. With twice the time it left 195.
patience = 2

# The layout folder of make and its final stage, the ECO of release 6.1.
# Another can be judged with -D layout=FOLDER or -D final=STAGE.
[vars]
layout = "build/puffin_vld"
final = "7_final"

[files]
synth = "$layout/1_synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

# Modes: the flow SDC at this grade. The functional mode holds both test pins
# by case analysis, and shift holds test_mode and leaves scan_en free.
[[mode]]
name = "func"
sdc = ["constraints/func_83.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_83.sdc"]

# The final DEF of release 6.0, which make release-6.0 builds from its commit.
[frozen]
start = "build/release_6_0/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "Release 6.1 changes metal and vias alone on the release 6.0 DEF, whose sha256 the ECO stage checks before it starts. Every cell, fill cell and tap stays where release 6.0 placed it, and only the net of the revision bit is routed again. Logic is not kept, since the ID read changes: the equiv and rtl checks prove the layout and the synthesis against the RTL."

# GOALS OF EVERY GRADE
# The SoC's tree is the same in every bin, so the clk and pclk arrivals stay
# in the windows around the release 1.0 means (clk 3.762 ns at ss and 1.402
# ns at ff, pclk 1.436 and 0.505 ns). The cell goal is the release 2.0 base
# with the release 1.3 repair margins and its spares (49,109) plus 10% for
# the grade.
# Release 4.0 brings the 83 MHz grade within the power of the 75 MHz part
# of release 2.1 (61.7 mW, 7.72 mW of clock), and keeps 5% of the period as
# setup slack so the power is not bought with the grade's margin.
[[goal]]
figure = "power_mw"
max = 61.7

[[goal]]
figure = "placed_cells"
max = 54000

[[goal]]
figure = "clock_arrival_clk_func_ss_100C_1v60_ns"
min = 3.662
max = 3.862

[[goal]]
figure = "clock_arrival_clk_func_ff_n40C_1v95_ns"
min = 1.352
max = 1.452

[[goal]]
figure = "clock_arrival_pclk_func_ss_100C_1v60_ns"
min = 1.336
max = 1.536

[[goal]]
figure = "clock_arrival_pclk_func_ff_n40C_1v95_ns"
min = 0.455
max = 0.555

[[goal]]
figure = "clock_power_mw"
max = 7.72

[[goal]]
figure = "setup_slack_ns"
min = 0.6
