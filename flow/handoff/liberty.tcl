# Each corner is written in a session of its own, because with several loaded the fast view took
# the slow corner's clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
set corner $::env(HANDOFF_CORNER)

# The constraints are the functional mode's without set_driving_cell, because the model would
# otherwise carry the driver's delay in every arc and the integrator's own driver would count it again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The parasitics follow the constraints, because with the SPEF read first the outputs' set_load was
# timed wrongly (res_valid's clock-to-output 11.6 ps late at SS).
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(HANDOFF_OUT)/${design}_$corner.lib
source $::env(HANDOFF_VIEW_SLEW_TCL)
limit_view_input_slew $::env(HANDOFF_OUT)/${design}_$corner.lib $::env(HANDOFF_INPUT_SLEW)
