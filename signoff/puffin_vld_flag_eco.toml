# Puffin-VLD on sky130hd, release 1.3: the FLAG ECO on the release 1.2
# layout, judged against the patched copy of the RTL, model and benches.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "designs/puffin_vld_flag_eco.json"

# The rtl check's SAT step ran out of time on a loaded machine and left
# 2,393 compare points to random cycles. With twice the time it left 195.
patience = 2

# The layout folder of make, and its final stage. The placement ahead of the
# ECO's route is judged with -D final=8_1_flag_placed.
[vars]
layout = "build/puffin_vld"
final = "8_final"

[files]
synth = "build/puffin_vld_flag_eco/1_synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

[frozen]
start = "$layout/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the released cones of the FLAG error register, the bitplane unit's gate
    # enable and prdata[0], which drive nothing once the new cones are in
    "rebuffer18483",
    "u_apb._159_",
    "u_apb._160_",
    "u_apb._161_",
    "u_apb._162_",
    "u_bpl._2868_",
    "u_bpl._2869_",
    "u_bpl._3578_",
    "u_bpl._3579_",
    "u_bpl._4343_",
    "u_bpl._4344_",
    "u_bpl._4556_",
    "u_bpl._4570_",
    "u_bpl._4571_",
    "u_bpl._4572_",
    "u_bpl._4573_",
    "u_bpl._4574_",
    "u_bpl._4575_",
    "u_bpl._4576_",
    "u_bpl._4577_",
    "u_bpl._4578_",
    "u_bpl._4579_",
    "u_bpl._4580_",
    "u_bpl._4581_",
    "u_bpl._4582_",
    "u_bpl._4583_",
    "u_bpl._4584_",
    "u_bpl._4585_",
    "u_bpl._4586_",
    "u_bpl._4587_",
    "u_bpl._4588_",
    "u_bpl._4589_",
    "u_bpl._4590_",
    "u_bpl._4591_",
    # the three decoded markers, new flops on the gated leaf of the raw markers
    "u_bpl.decoded*",
]
reason = "Release 1.3 copies the fan-in cones of the decoded markers, the FLAG error register, the bitplane unit's clock gate enable and the ID bit of the APB read data from the patched synthesis into the release 1.2 layout, and sweeps the released logic that then drives nothing. The new cells and flops go into free sites beside what they drive. Nothing else may move or change size, and only the new flops join the clock tree. Logic is not kept, since it changes: the equiv and rtl checks prove the layout against the patched RTL."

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
