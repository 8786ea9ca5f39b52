# Hold buffers from the timing repair after global routing stood at their drivers' end and drove
# registers up to 65 um away at up to 1.3 ns of slew (signoff-top-01), so slew and capacitance are
# repaired once more after it. The repair reads every net (about 50 minutes at this size), so it runs
# only where the global route's parasitics show a slew or capacitance miss.
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "grt_post: $slew_misses slew and $capacitance_misses capacitance misses after the timing repair"
if {$slew_misses + $capacitance_misses > 0} {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan shift times the reset ports into the reset synchronizers' first stages against their clock at
# its mean arrival (constraints/dabke_tcu.shift.sdc), while the functional constraints that the flow
# reads declare them asynchronous and repair no hold on them. Flat after the tree (top-13-cts), shift
# hold missed by 74.3 ps at SS into u_core_reset_sync and by 8.7 ps at FF into u_reg_reset_sync. The
# shift relation is applied here for one hold repair, and the functional constraints are then
# restored exactly, so that the constraints written for the later stages are unchanged.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
set_input_delay -min 0 {*}$core_reference [get_ports rst_n]
set_input_delay -min 0 {*}$register_reference [get_ports reg_rst_n]
report_checks -path_delay min -from [get_ports {rst_n reg_rst_n}] -format end -digits 1
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay min -from [get_ports {rst_n reg_rst_n}] -format end -digits 1
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
