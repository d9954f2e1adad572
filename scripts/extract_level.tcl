# A level's netlist and extracted parasitics from its final database, a
# matching pair for flat timing
read_db $::env(LEVEL_ODB)
write_verilog $::env(LEVEL_NETLIST)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_SPEF)
