# Controller ECO settings

# Keep a tenth of each slew limit in hand when mending the hold buffers' nets, which this stage times on
# estimated wires and extracts only afterwards.
set eco_slew_margin 10

# Upsize or move a register that still misses its output port after the routed repair, as in the bank.
set eco_port_registers 1
