# ============================================================================
# saturated.touched : registers and outputs that saturated.tcl changes
# ============================================================================
# STATUS, the new bit included
u_regs.status_sticky[0]
u_regs.status_sticky[1]
u_regs.status_sticky[2]
u_regs.status_sticky[3]
u_regs.status_sticky[4]
u_regs.status_sticky[5]

# read-back and its APB register and port
u_regs.ack_rdata[5]
u_apb.apb_prdata[5]
apb_prdata[5]
