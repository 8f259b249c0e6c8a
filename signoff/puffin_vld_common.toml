# SRAMs: the flow's copies of the LEFs add ANTENNAGATEAREA to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*u_sram*/addr0*", "*u_sram*/addr1*", "*u_sram*/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, which no sky130 cell drives at ss. These pins are held to the SDC's max transition."

# Scan is stitched at layout. The functional comparison holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and their ports are inserted after the floorplan."

# CROSSINGS
# In test mode the reset synchronizers pass rst_n and presetn straight to
# the reset pins and to the gates that open during a reset.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "With test_mode high the reset synchronizers are bypassed, so both resets reach every reset pin and the enables of the gates held open during a reset without a synchronizer. The tester holds rst_n and presetn steady through shift and capture and changes them only between patterns, with both clocks stopped."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_sync.stage1", "u_rst_core.u_sync.stage2"]
modes = ["func"]
reason = "Core reset: asserted asynchronously, released through the two-stage reset synchronizer u_rst_core."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.u_sync.stage1", "u_rst_apb.u_sync.stage2"]
modes = ["func"]
reason = "APB reset: asserted asynchronously, released through the two-stage reset synchronizer u_rst_apb."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack"]
reason = "Commit handshake: the request level enters clk and the acknowledge returns to pclk, each through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_width", "u_apb.hold_height", "u_apb.hold_ac_luma", "u_apb.hold_ac_chroma", "u_apb.hold_ac_inter", "u_apb.hold_dc_set", "u_apb.hold_level_code"]
to = ["u_apb.pending_set"]
reason = "Commit holding registers: stable while the request is high, and copied into pending_set only when the synchronized request is seen with the acknowledge low."

[[crossing]]
scheme = "other"
from = ["u_rst_core.u_sync.stage2"]
to = ["u_apb.req", "u_apb.replay", "u_apb.u_ack_sync.stage1", "u_apb.u_ack_sync.stage2", "u_apb.u_core_seen.stage1", "u_apb.u_core_seen.stage2"]
reason = "The synchronized core reset clears u_core_seen, a reset synchronizer that brings the end of the core reset into pclk, and clears the pclk side of the handshake only while the APB reset is asserted too (rst_apb_n | rst_core_n). The handshake registers then load their reset values at the release, so an early or late release in pclk changes nothing."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[36]", "cmd_data[35]", "cmd_data[34]", "cmd_data[33]", "cmd_data[32]", "cmd_data[31]", "cmd_data[30]", "cmd_data[45]", "cmd_data[44]", "cmd_data[6]", "cmd_data[5]"]
reason = "The interface gives the BLOCK command a macroblock row field (bits 36 to 30) that the block does not use, since the sequencer's availability flags stand for the row, and no command uses bits 45, 44, 6 and 5."

[[allow]]
what = "unread_input"
names = ["pwdata[31]", "pwdata[30]", "pwdata[29]", "pwdata[28]", "pwdata[27]", "pwdata[26]", "pwdata[25]", "pwdata[24]", "pwdata[23]", "pwdata[15]", "pwdata[14]", "pwdata[13]", "pwdata[11]", "pwdata[10]", "pwdata[7]"]
reason = "No APB register has a field in these bits, which the interface says are ignored on write."
