# Netlist edits of the INT8 range ECO alone, without placement or routing, for checks of the edit script

source $::env(ECO_HELPERS)
read_db $::env(ODB)
source $::env(ECO_EDITS)
write_db $::env(OUT)
write_verilog $::env(NETLIST)
