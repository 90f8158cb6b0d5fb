# End points whose logic the RTL patch changes, besides the new registers:
# the low half of the read data carries STATUS[3], register 21 and the
# partition ID.
u_regs\.cfg_rdata\[[0-7]\]\$_SDFF_PP0_  D
