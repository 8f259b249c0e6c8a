# Puffin-VLD on sky130hd, release 2.0: the base with spare clusters and the
# revision byte, a drop-in for release 1.3.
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

# The final DEF of release 1.3, which make release-1.3 builds from its commit.
[frozen]
start = "build/release_1_3/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.0 is a new base layout and a drop-in for release 1.3: the ports, their pin shapes and order on each edge, and the die and core outline stay those of release 1.3, while every cell may change. make check-floorplan-1.3 holds the macro places and orientations to release 1.3."

# RELEASE 1.2 GOALS
# The mean pclk arrival of release 1.0 (1.436 ns at ss, 0.505 ns at ff), to
# which the SoC balanced its APB clock.
[[goal]]
figure = "clock_arrival_pclk_func_ss_100C_1v60_ns"
min = 1.336
max = 1.536

[[goal]]
figure = "clock_arrival_pclk_func_ff_n40C_1v95_ns"
min = 0.455
max = 0.555
