# Puffin-VLD IHP SG13G2 reference of release 2.1: the patched RTL,
# synthesized only.
include = ["signoff/puffin_vld_ihp.limits.toml", "signoff/puffin_vld_ihp_common.toml"]
design = "designs/puffin_vld_ihp_clear_eco.json"

[files]
synth = "build/puffin_vld_ihp_clear_eco/1_synth.v"

# The synthesized netlist without outline or placement, as for the released
# reference (make signoff-ihp-clear writes it).
def = "build/puffin_vld_ihp_clear_eco/1_synth.def"
