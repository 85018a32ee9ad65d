# Netlist and slow-corner SDF of a routed block on its extraction
source flow/corners.tcl
read_db $::env(RACE_DB)
read_spef -corner slow $::env(RACE_SPEF)
write_verilog $::env(RACE_WORK)/netlist.v
write_sdf -corner slow -divider . -digits 4 -no_timestamp $::env(RACE_WORK)/netlist.sdf
