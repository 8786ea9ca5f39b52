# One corner a session: with both loaded, the fast view takes the slow corner's clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(ABSTRACT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# constraints without a driver on clk, so that no arc carries that driver's delay
# The clock must be propagated before the estimate, which leaves the wires of ideal clock nets
# out: the views from the tree had no clock wire at all (99 to 111 ps for 185 to 225 ps).
scan $::env(ABSTRACT_SOURCE) %d stage
set ::clock_tree_built [expr {$stage >= 4}]
set ::timing_view 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name tcu_tile_$corner $::env(ABSTRACT_DIR)/tcu_tile_$corner.lib
source [file join [file dirname [file normalize [info script]]] view_slew.tcl]
limit_view_input_slew $::env(ABSTRACT_DIR)/tcu_tile_$corner.lib $::env(VIEW_INPUT_SLEW)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/tcu_tile.lef
}
