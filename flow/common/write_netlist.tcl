# Verilog netlist of one stage's database, for equivalence checking
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
