# Puffin-VLD on sky130hd: a metal-only trial edit on the routed base, judged
# by frozen, drc and lvs alone. It is no release.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "design.json"

# The base's layout folder of make, the trial folder, and the edit. Another
# edit is judged with -D edit=spare_pair.
[vars]
layout = "build/puffin_vld"
trial = "build/puffin_vld_trial"
edit = "revision"
start = "build/puffin_vld/6_final.def"

[files]
synth = "$layout/1_synth.v"
def = "$trial/$edit/trial.def"
gds = "$trial/$edit/trial.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "A trial edit changes metal and vias alone. Every cell, fill cell and tap stays in its place, and only the nets of the edit are routed again."
