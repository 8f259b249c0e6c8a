# Puffin-VLD on sky130hd, release 1.1 layout: what follows the implementation.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "design.json"

# The layout folder of make. Another can be judged with -D layout=FOLDER.
[vars]
layout = "build/puffin_vld"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
