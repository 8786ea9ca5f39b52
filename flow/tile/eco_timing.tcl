# Setup misses left after routing, and loads over the slew limit, are mended by swapping cells on the
# failing paths and the slow nets' drivers to their SLVT twins. A twin has the same footprint and pins, so no wire changes and only the final report and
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

# Swaps a cell to its SLVT twin and returns "name old new", or nothing where it has none.
proc swap_to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    return {}
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return {}
  }
  $inst swapMaster $master
  return "[$inst getName] $name $twin"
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
      set swap [swap_to_slvt $inst]
      if {$swap ne {}} {
        lappend swaps $swap
        incr changed
      }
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

# Slew: sign-off holds every pin to 320 ps at SS, TT and FF, and the route can leave the loads of a
# high-fanout net just over it (tile-14: 24 pins at SS and 36 at FF on two nets of about 100 loads
# behind BUFx10 placement buffers, worst 335 ps at FF). The driver of each net with a load within
# ECO_SLEW_MARGIN of the limit takes its SLVT twin, whose stronger drive on the same footprint needs
# no new wire.
set slew_limit 320
set_max_transition [expr {$slew_limit - $::env(ECO_SLEW_MARGIN)}] [current_design]
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps {}
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set pins [slew_violators]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst eq "NULL" || [clock_driver $inst]} {
        continue
      }
      set swap [swap_to_slvt $inst]
      if {$swap ne {}} {
        lappend slew_swaps $swap
        incr changed
      }
    }
  }
  puts "eco_timing: slew round $round, [llength $pins] pins over [expr {$slew_limit - $::env(ECO_SLEW_MARGIN)}] ps, $changed drivers swapped"
  if {!$changed} {
    break
  }
}
foreach swap $slew_swaps {
  puts "eco_timing: slew $swap"
}
set_max_transition $slew_limit [current_design]
set left [llength [slew_violators]]
if {$left} {
  puts "eco_timing: WARNING $left pins still over $slew_limit ps at a loaded corner, for sign-off's electrical check to judge"
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

set remaining [llength [find_timing_paths -path_delay max -group_path_count 1 -slack_max 0]]
if {$remaining} {
  error "eco_timing: setup still fails after [llength $swaps] swaps"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
