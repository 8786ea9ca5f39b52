read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(VIEW_RC)

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced cells of $::env(VIEW_DB) are not placed, so their parasitics can't be estimated"
}

# A clock port that still drives more than 16 pins has no tree yet.
set tree 1
set clock_pins 0
set clock_port [$block findBTerm clk]
if {$clock_port ne "NULL"} {
  set clock_pins [llength [[$clock_port getNet] getITerms]]
  set tree [expr {$clock_pins <= 16}]
}
file mkdir $::env(VIEW_DIR)
set marker [open $::env(VIEW_DIR)/estimate.txt w]
puts $marker "source $::env(VIEW_DB)"
# A database after global routing keeps its routes, and their parasitics show the detours that the
# placement's estimate leaves out.
set parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
puts $marker "parasitics estimate_parasitics $parasitics"
puts $marker "clock_tree $tree"
puts $marker "clock_port_pins $clock_pins"
close $marker

set netlist $::env(VIEW_DIR)/layout/final.v
set spef $::env(VIEW_DIR)/parasitics/slow.spef
file mkdir [file dirname $netlist] [file dirname $spef]

# estimated parasitics, one set for both corners
estimate_parasitics $parasitics -spef_file $spef
file delete -force [file dirname $spef]/fast.spef
file link -symbolic [file dirname $spef]/fast.spef slow.spef

# netlist without taps, fill and other physical-only cells, as the flow writes at the end
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

