# Setup misses left after routing are mended by swapping cells on the failing paths to their SLVT
# twins. A twin has the same footprint and pins, so no wire changes and only the final report and
# the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set margin $::env(ECO_SETUP_MARGIN)

proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

report_worst_slack -max -digits 2
set swaps {}
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [clock_driver $inst]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
        continue
      }
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      lappend swaps "[$inst getName] $name $twin"
      incr changed
    }
  }
  puts "eco_timing: round $round, [llength $ends] endpoints under $margin ps, $changed cells swapped"
  if {!$changed} {
    break
  }
}
foreach swap $swaps {
  puts "eco_timing: $swap"
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

set remaining [llength [find_timing_paths -path_delay max -group_path_count 1 -slack_max 0]]
if {$remaining} {
  error "eco_timing: setup still fails after [llength $swaps] swaps"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
