# Puffin-VLD on sky130hd, release 5.0 at 75 MHz: the base of three grades,
# judged at 13.33 ns, a drop-in for release 4.0.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "design.json"

# The rtl check's SAT step ran out of time on a loaded machine and left
# 2,393 compare points to random cycles. With twice the time it left 195.
patience = 2

# The layout folder of make. Another can be judged with -D layout=FOLDER.
[vars]
layout = "build/puffin_vld"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Modes: the flow SDC at this grade. The functional mode holds both test pins
# by case analysis, and shift holds test_mode and leaves scan_en free.
[[mode]]
name = "func"
sdc = ["constraints/func_75.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_75.sdc"]

# The final DEF of release 5.0, which make release-5.0 builds from its commit.
[frozen]
start = "build/release_5_0/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 6.0 is a new base layout and a drop-in for release 5.0: the ports, their pin shapes and order on each edge, and the die and core outline stay those of release 5.0, while every cell may change. make check-floorplan-5.0 holds the macro places and orientations to release 5.0."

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
