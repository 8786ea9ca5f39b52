# The extraction rewrites the wires' encoding in the database, and the router then read the routed
# top as 2.3 million violations, so it runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
