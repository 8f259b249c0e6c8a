# Puffin-VLD on sky130hd, release 6.1 at 75 MHz, judged at 13.33 ns: the
# metal-only ECO on the release 6.0 layout, the base of three grades.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "design.json"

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
sdc = ["constraints/func_75.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_75.sdc"]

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
# The power goals of release 4.0 are those of 12.0 ns scaled by the clock
# rate (25.28 mW of the block's own dynamic power times 0.90, plus 36.42 mW
# of fixed SRAM power and leakage, and 7.72 x 0.90 mW of clock), with a
# little room.
[[goal]]
figure = "power_mw"
max = 59.5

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
max = 7.0
