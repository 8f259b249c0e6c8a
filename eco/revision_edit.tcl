# RELEASE 6.1 EDIT
# The revision byte goes from 0x02 to 0x03. Bit 0 moves from the LO output
# of its tie cell to the HI output, on the net that LO drove, which reaches
# the ID read logic. The cell stays where it is, and its LO output is left
# without a load, as the other bits' unused outputs are.

# BASE NETS
# Bit 0 on LO and bit 1 on HI, as release 6.0 has them (0x02).
set bit0 [expect_net u_apb.u_revision.u_bit0 LO u_apb._070_]
expect_net u_apb.u_revision.u_bit1 HI u_apb._077_

# REVISION 0x03
move_pin u_apb.u_revision.u_bit0 LO HI
