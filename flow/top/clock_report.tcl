# The top's clock arrivals after a tree, from the flow's own view (tile and SRAMs by
# their Liberty models, placement parasitics): spine registers by arrival, the
# latest ones with their clock path, and the tile pins.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals [list [get_full_name $pin] [[[$pin instance] cell] name] $arrival]
  }
}
set sorted [lsort -real -index 2 $arrivals]
puts "clock_report: [llength $sorted] clock pins of clk"
set bins {}
foreach entry $sorted {
  dict incr bins [expr {int([lindex $entry 2] / 50) * 50}]
}
dict for {bin count} $bins {
  puts [format "clock_report: %4d to %4d ps  %6d" $bin [expr {$bin + 50}] $count]
}
foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-9 end]] {
  puts [format "clock_report: %8.1f  %-24s %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $sorted end-1 end] {
  set pin [lindex $entry 0]
  report_checks -to [regsub {/[^/]*$} $pin {}]/D -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
