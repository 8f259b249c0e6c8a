# Puffin-VLD IHP SG13G2 reference: synthesized only.
include = ["signoff/puffin_vld_ihp.limits.toml", "signoff/puffin_vld_ihp_common.toml"]
design = "designs/puffin_vld_ihp.json"

[files]
synth = "build/puffin_vld_ihp/1_synth.v"

# The reference is never placed. Sign-off takes the final netlist from a
# database, so this DEF holds the synthesized netlist without outline or
# placement (make signoff-ihp writes it). The logic checks judge that netlist,
# and equiv, which would compare it with itself, is not run.
def = "build/puffin_vld_ihp/1_synth.def"
