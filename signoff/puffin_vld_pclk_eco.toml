# Puffin-VLD on sky130hd, release 1.2: the pclk tree ECO on the release 1.1
# layout.
include = ["signoff/puffin_vld.limits.toml", "signoff/puffin_vld_common.toml"]
design = "design.json"

# The layout folder of make, and its final stage. The placement ahead of the
# ECO's route is judged with -D final=7_1_pclk_placed.
[vars]
layout = "build/puffin_vld"
final = "7_final"

[files]
synth = "$layout/1_synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

[frozen]
start = "$layout/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the 32 buffers and inverters of the release 1.1 pclk tree, taken out
    "clkbuf_0_pclk",
    "clkbuf_0_u_apb__002_",
    "clkbuf_0_u_apb__003_",
    "clkbuf_0_u_apb__004_",
    "clkbuf_0_u_apb__005_",
    "clkbuf_0_u_apb__006_",
    "clkbuf_0_u_apb__007_",
    "clkbuf_0_u_apb__008_",
    "clkbuf_1_0_0_pclk",
    "clkbuf_2_0__f_pclk",
    "clkbuf_2_0__f_u_apb__002_",
    "clkbuf_2_1__f_pclk",
    "clkbuf_leaf_0_pclk",
    "clkbuf_leaf_0_u_apb__002_",
    "clkbuf_leaf_0_u_apb__006_",
    "clkbuf_leaf_0_u_apb__007_",
    "clkbuf_leaf_0_u_apb__008_",
    "clkbuf_leaf_1_pclk",
    "clkbuf_leaf_1_u_apb__002_",
    "clkbuf_leaf_1_u_apb__006_",
    "clkbuf_leaf_1_u_apb__007_",
    "clkbuf_leaf_1_u_apb__008_",
    "clkbuf_leaf_2_pclk",
    "clkbuf_leaf_2_u_apb__006_",
    "clkbuf_leaf_2_u_apb__007_",
    "clkbuf_leaf_2_u_apb__008_",
    "clkbuf_leaf_3_pclk",
    "clkbuf_leaf_3_u_apb__007_",
    "clkbuf_leaf_3_u_apb__008_",
    "clkbuf_leaf_4_u_apb__007_",
    "clkbuf_leaf_4_u_apb__008_",
    "clkbuf_leaf_5_u_apb__007_",
    # the short tree that replaces them
    "pclk_tree_*",
    # its sinks, now on the new tree: the APB gates
    "u_apb.u_cg.u_cell",
    "u_apb.clockgate$_*",
    # registers behind the gates: holding copies, parameters, sizes, read data
    "u_apb.hold_*",
    "u_apb.ac_*",
    "u_apb.dc_set*",
    "u_apb.width*",
    "u_apb.height*",
    "u_apb.prdata*",
    # free registers: the APB reset synchronizer, handshake and response
    "u_rst_apb.u_sync.stage1$_DFF_PN0_",
    "u_rst_apb.u_sync.stage2$_DFF_PN0_",
    "u_apb.u_core_seen.stage1$_DFF_PN0_",
    "u_apb.u_core_seen.stage2$_DFF_PN0_",
    "u_apb.u_ack_sync.stage1$_DFF_PP0_",
    "u_apb.u_ack_sync.stage2$_DFF_PP0_",
    "u_apb.req$_DFFE_PP0P_",
    "u_apb.replay$_DFFE_PP0P_",
    "u_apb.commit_start$_DFF_PN0_",
    "u_apb.pready$_DFF_PN0_",
    "u_apb.pslverr$_DFF_PN0_",
]
reason = "Release 1.2 takes out the pclk tree of release 1.1 below the pin and builds a short one, so its buffers go, new ones come, and every pclk register and APB gate hangs on a new driver. Nothing else may change."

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
