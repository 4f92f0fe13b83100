# Released registers whose next state ECO 1 changes: the response word's
# bit 18, which now reads SLOT_STALL of the addressed group
u_regs.ack_rdata[18]
