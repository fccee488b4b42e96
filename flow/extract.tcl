read_db $::env(LAYOUT_DB)

# one set for both corners, as the kit has one. extraction rewrites the wires in memory, so it runs in a session of
# its own that writes no database
source flow/cut_resistance.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)

