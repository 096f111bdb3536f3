# Registers whose next state the change alters, by their netlist names
# STATUS is read into the AXI read data register, and bit 4 is the new PX_PENDING.
s_axi_rdata[4]_reg
