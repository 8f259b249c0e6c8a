# Revision byte 0x03: bit 1 leaves the LO pin of its tie cell for the HI pin.
move_pin u_apb.u_revision.u_bit1 LO HI
