# Verilog netlist of a stage's database, for equivalence and simulation
read_db $::env(STAGE_INPUT)
write_verilog $::env(NETLIST)
