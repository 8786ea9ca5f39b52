# Clock alignment on the routed top, with the routed wires' parasitics loaded.
#
# The tree is balanced on placement parasitics, and routing moved whole gate branches against the
# tiles: in top-18-route the broadcast's root registers arrived 85 ps after the tiles' mean and the
# activation loader's 40 ps before it, which no placement estimate showed. Each gate's branch is
# moved toward the tiles' registers by removing or adding pad buffers ahead of its clock pin. The
# tiles' branch is left alone, so the tiles' flops keep their routed arrivals. The nets that change
# keep their old extracted parasitics in this session, so the repair's figures on them are rough
# until the route's extraction.
source $::env(PROJECT_DIR)/flow/top/clock_tiles.tcl
source $::env(PROJECT_DIR)/flow/top/clock_spine.tcl

set pad_delay $::env(ECO_CLOCK_PAD_DELAY)
set pad_master [[ord::get_db] findMaster $clock_spine::pad_buffer]
set tiles_mean [expr {[clock_tiles::mean_arrival [clock_tiles::tile_pins]] + [clock_tiles::tile_tree_mean]}]
set means [clock_spine::gate_means]
set values [lsort -real [dict values $means]]
puts [format "eco_clock: tile registers mean %.1f ps; %d gate branches, means %.1f to %.1f ps" \
  $tiles_mean [dict size $means] [lindex $values 0] [lindex $values end]]

set removed 0
set added 0
set hoisted 0
dict for {name mean} $means {
  set steps [expr {int(round(($tiles_mean - $mean) / $pad_delay))}]
  if {!$steps} {
    continue
  }
  set gate [$block findInst $name]
  set clock [$gate findITerm [expr {[clock_spine::is_gate $gate] ? "CLK" : "A"}]]

  # late branch: drop the pads next to the gate
  while {$steps < 0} {
    set net [$clock getNet]
    set driver [clock_tiles::driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    set pad [$driver getInst]
    if {![string match *clk_pad_* [$pad getName]]} {
      break
    }
    set upper [[$pad findITerm A] getNet]
    $clock disconnect
    [$pad findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $clock connect $upper
    incr removed
    incr steps
  }
  # still late without pads: the clock from one level up the spine's tree, as the tree's alignment does
  if {$steps < 0} {
    set tap [[clock_tiles::driver [$clock getNet]] getInst]
    if {[string match clk_spine_tap_* [$tap getName]]} {
      set upper [[$tap findITerm A] getNet]
      $clock disconnect
      $clock connect $upper
      incr hoisted
      puts [format "eco_clock: %s at %.1f ps from %s's input, %d steps late" $name $mean [$tap getName] [expr {-$steps}]]
    } else {
      puts [format "eco_clock: %s at %.1f ps has no pad left, %d steps late" $name $mean [expr {-$steps}]]
    }
  }

  # early branch: one pad more for each step, beside the gate
  set location [$gate getLocation]
  for {} {$steps > 0} {incr steps -1} {
    set pad_name eco_clock_pad_$added
    set pad [odb::dbInst_create $block $pad_master $pad_name]
    set output [odb::dbNet_create $block ${pad_name}_net]
    $output setSigType CLOCK
    set upper [$clock getNet]
    $clock disconnect
    [$pad findITerm A] connect $upper
    [$pad findITerm Y] connect $output
    $clock connect $output
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    incr added
  }
}
puts "eco_clock: $removed pads removed, $added added, $hoisted gates one level up"
