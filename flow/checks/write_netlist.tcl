# Netlist of a stage's database

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DB)"
