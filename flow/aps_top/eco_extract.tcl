# PARASITICS
# The router misread wires that OpenRCX had walked in the same session, so
# extraction runs in a session of its own and writes the SPEF beside the
# database.
read_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STAGE).spef
