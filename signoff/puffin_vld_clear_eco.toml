# Puffin-VLD on sky130hd, release 2.1: the read-and-clear of STATUS counter 0
# as a metal-only ECO on the release 2.0 layout, judged against the patched
# copy of the RTL, model and benches.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "designs/puffin_vld_clear_eco.json"

# The rtl check's SAT step ran out of time on a loaded machine and left
# 2,393 compare points to random cycles. With twice the time it left 195.
patience = 2

# The layout folder of make, and the ECO's final stage.
[vars]
layout = "build/puffin_vld"
final = "7_final"

[files]
synth = "build/puffin_vld_clear_eco/1_synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

# The routed DEF of release 2.0.
[frozen]
start = "$layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "Release 2.1 changes metal and vias alone on the released 2.0 DEF, whose sha256 the ECO stage checks before it starts. Every cell, fill cell and tap stays where release 2.0 placed it, and only the nets of the change are routed again. Logic is not kept, since it changes: the equiv and rtl checks prove the layout against the patched RTL."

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
