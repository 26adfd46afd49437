# Registers of release 1.0 whose next state the change alters
u_regfile.hold_rdata[*]
u_regfile.error
u_tap.dr_shift[28]
u_tap.dr_shift[29]
