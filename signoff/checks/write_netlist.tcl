# ------------------------------------------------------------------------------
# write_netlist.tcl
# Writes a database's netlist for simulation
# ------------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
