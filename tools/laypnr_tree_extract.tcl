# Sourced by the top's tree stage to extract the held nets of the H-tree
# while every other net is still unrouted: laypnr's extraction keeps no
# parasitics where nets are open unless told to pass over them.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
