# The unit reset registers and the tile reset root must each stay a flop of its own after synthesis,
# with its D on the core synchronizer's output, and the four column registers must stay behind the
# root. Equal registers are merged by synthesis unless their process carries the keep attribute.
foreach library $::env(RESET_CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(RESET_CHECK_NETLIST)
link_design dabke_tcu

# flops whose D is on the net, directly or through buffers and inverters
proc registers_behind {net} {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF)} $master] && [get_property $pin lib_pin_name] eq "D"} {
      lappend registers [get_full_name $cell]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend registers {*}[registers_behind [get_nets -of_objects $output]]
    }
  }
  return [lsort $registers]
}

proc check_registers {source registers names} {
  set failed 0
  puts "reset registers: [llength $registers] flops take $source"
  foreach register $registers {
    puts "  $register"
  }
  foreach name $names {
    set pattern "[string map {[ \\[ ] \\]} $name]$*"
    set matches [lsearch -all -glob $registers $pattern]
    if {[llength $matches] != 1} {
      puts "reset registers: FAIL, [llength $matches] flops for $name behind $source, expected 1"
      set failed 1
    }
  }
  if {[llength $registers] != [llength $names]} {
    puts "reset registers: FAIL, [llength $registers] flops behind $source, expected [llength $names]"
    set failed 1
  }
  return $failed
}

# unit registers and the tile root on the synchronizer
set core_reset [get_nets -quiet core_reset_n]
if {[llength $core_reset] != 1} {
  puts "reset registers: FAIL, no net core_reset_n in the netlist"
  exit 1
}
set unit_names {regs_reset_n bist_reset_n sequencer_reset_n act_loader_reset_n wgt_loader_reset_n
  wgt_buffer_reset_n broadcast_reset_n collector_reset_n bank_reset_n[0] bank_reset_n[1]
  tile_reset_root_q}
set unit_registers [registers_behind $core_reset]
set failed [check_registers core_reset_n $unit_registers $unit_names]

# column registers behind the tile root
set root [lsearch -inline -glob $unit_registers {tile_reset_root_q$*}]
if {$root eq ""} {
  puts "reset registers: FAIL, no tile_reset_root_q flop to trace the column registers from"
  exit 1
}
set root_output [get_pins -of_objects [get_cells $root] -filter "direction == output"]
set column_names {g_column[0].reset_q g_column[1].reset_q g_column[2].reset_q g_column[3].reset_q}
set column_registers [registers_behind [get_nets -of_objects $root_output]]
if {[check_registers tile_reset_root_q $column_registers $column_names]} {
  set failed 1
}

if {$failed} {
  exit 1
}
puts "reset registers: PASS"
exit 0
