set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tile_master $::env(FLAT_TILE_MASTER)
set tile_count $::env(FLAT_TILE_COUNT)
file mkdir $reports
set failures {}

# inputs
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    puts "FAIL flat_timing $mode $corner: missing $path"
  }
  exit 1
}

# Views written from a database carry a note beside them, and their figures are estimates.
set estimates {}
set tree 1
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  set note [file join [file dirname [file dirname $netlist]] estimate.txt]
  if {[file exists $note]} {
    set channel [open $note]
    set fields {}
    foreach line [split [string trim [read $channel]] \n] {
      dict set fields [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    lappend estimates "[dict get $fields source] ([dict get $fields parasitics])"
    if {![dict get $fields clock_tree]} {
      set tree 0
      lappend estimates "no clock tree in [dict get $fields source], clocks ideal"
    }
  }
}
set label [expr {[llength $estimates] ? "$mode $corner (estimate)" : "$mode $corner"}]

# netlists, with every tile expanded from its own netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  lappend failures "[llength $tiles] instances of $tile_master at the top, not $tile_count"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    lappend failures "[get_full_name $tile] is not expanded from the tile's netlist"
  }
}

# parasitics, the tile's for every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# OpenSTA also lists ports and outputs that drive nothing, such as the tree's dummy loads, so only loaded nets count.
set bare {}
set listed 0
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  lappend failures "report_parasitic_annotation gave no counts"
} else {
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [[lindex $pin 0] net]
      set loaded [expr {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
    } else {
      set net [get_nets -quiet $name]
      set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 0}]
    }
    if {$loaded} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial} {
    lappend failures "[llength $bare] loaded nets without parasitics, first [lrange $bare 0 4], and $partial partly annotated"
  }
}

# constraints of the mode
# The flow's own setting that frees scan_en must not reach the sign-off view of the mode.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built $tree
read_sdc $::env(FLAT_SDC)

# OpenSTA stops an ICG's clock when its SE is held at 1, which leaves every gated flop untimed in shift.
# The constant is moved from scan_en to the scan flops' SE pins, so that the gates' SE pins stay free and
# pass the clock, and paths to those pins are false because the mode holds them. Paths from the port
# itself are false for the same reason: freed, it started a 1000 ps crossing bound through the scan
# output gates to scan_out[39] (top-19-route). The port budgets keep the reference register that the
# SDC chose before the move.
set scan_enable [sta::get_port_pin [get_ports $::env(FLAT_SCAN_ENABLE)]]
set moved 0
if {[sta::pin_case_logic_value $scan_enable] eq "1"} {
  unset_case_analysis [get_ports $::env(FLAT_SCAN_ENABLE)]
  set gate_enables {}
  foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^SDF} $cell]} {
      set_case_analysis 1 $pin
      incr moved
    } elseif {[regexp {^ICG} $cell]} {
      lappend gate_enables $pin
    }
  }
  if {[llength $gate_enables]} {
    set_false_path -to $gate_enables
  }
  set_false_path -from [get_ports $::env(FLAT_SCAN_ENABLE)]
}

# every flop must see its clock, or its paths go untimed
sta::worst_slack_cmd max
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]
      && [string equal -nocase [get_property $pin arrival_max_rise] -inf]
      && [string equal -nocase [get_property $pin arrival_max_fall] -inf]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] flops see no clock, first [lrange $unclocked 0 2]"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt

foreach {kind slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || $slack > 1e20} {
    lappend failures "no constrained $kind path"
  } elseif {$slack < 0} {
    lappend failures "worst $kind slack [format %.1f $slack] ps"
  }
}

set report [open $reports/timing.rpt w]
puts $report "flat timing, mode $mode, corner $corner, [llength $tiles] x $tile_master expanded"
puts $report "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST)"
puts $report "parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_TILE_SPEF) for each tile"
puts $report "constraints $::env(FLAT_SDC), clocks [expr {$tree ? "propagated" : "ideal"}]"
if {$moved} {
  puts $report "$::env(FLAT_SCAN_ENABLE) held at 1 on $moved scan flop SE pins instead of the port, clock gate SE pins free and false"
}
foreach estimate $estimates {
  puts $report "estimate: $estimate"
}
puts $report "parasitics missing on [llength $bare] loaded nets, $listed drivers without parasitics in all"
puts $report [format "setup  worst %8.1f ps  total %10.1f ps" $setup $setup_total]
puts $report [format "hold   worst %8.1f ps  total %10.1f ps" $hold $hold_total]
puts $report "worst paths in setup_paths.rpt and hold_paths.rpt, endpoints in setup_ends.rpt and hold_ends.rpt"
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "flat_timing $label: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report

source [file join [file dirname [info script]] flat_clock.tcl]
