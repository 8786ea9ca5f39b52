# Detailed route of the nets that the repair left without wires.
# Should the router still stop on DRT-1231 (a pin without access point) on a net that kept its
# wires, that net loses its wires too, and the route starts again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set arguments [list detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1]
set attempts 6
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set log $::env(LOG_DIR)/5_2_route_$::env(ECO_PREFIX)_attempt$attempt.log
  if {![catch {tee -file $log $arguments} message]} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == $attempts} {
    error "eco_route: detailed route stopped on $message in attempt $attempt"
  }

  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "eco_route: no pin named in the DRT-1231 message of attempt $attempt"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_route: no instance for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_route: [$net getName] at $pin_name has no wires to remove"
  }
  odb::dbWire_destroy $wire
  puts "eco_route: attempt $attempt stopped at $pin_name, wires of [$net getName] removed"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco_route: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
