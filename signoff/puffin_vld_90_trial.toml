# Puffin-VLD on sky130hd: a metal-only trial edit on the routed base at the
# 90 MHz grade. It is no release.
include = ["signoff/puffin_vld_90.limits.toml", "signoff/puffin_vld_common.toml"]
design = "designs/puffin_vld_90.json"

# The copy of the base with its views, the trial folder, the edit and its
# final stage. The base itself is judged with -D edit=base -D final=6_final.
[vars]
layout = "build/puffin_vld_trial/base"
trial = "build/puffin_vld_trial"
edit = "spare_flop"
final = "trial"
start = "build/puffin_vld_trial/base/6_final.def"

[files]
synth = "$layout/1_synth.v"
def = "$trial/$edit/$final.def"
gds = "$trial/$edit/$final.gds"

# Modes at this grade
[[mode]]
name = "func"
sdc = ["constraints/func_90.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_90.sdc"]

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "A trial edit changes metal and vias alone. Every cell, fill cell and tap stays in its place, and only the nets of the edit are routed again."
