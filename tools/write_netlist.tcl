# Taps and fill have no function, so the equivalence netlist leaves them out.
read_db $::env(PLACED_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
