# Clock alignment on the routed top, with the routed wires' parasitics loaded.
#
# The tree is balanced on placement parasitics, and routing moved whole gate branches against the
# tiles: in top-18-route the broadcast's root registers arrived 85 ps after the tiles' mean and the
# activation loader's 40 ps before it, which no placement estimate showed. Each gate's branch is
# moved toward the tiles' registers by removing or adding pad buffers ahead of its clock pin, after
# the tiles' gates are padded to the latest tile pin. The nets that change keep their old extracted
# parasitics in this session, so the repair's figures on them are rough until the route's extraction.
source $::env(PROJECT_DIR)/flow/top/clock_tiles.tcl
source $::env(PROJECT_DIR)/flow/top/clock_spine.tcl

set pad_delay $::env(ECO_CLOCK_PAD_DELAY)
set pad_master [[ord::get_db] findMaster $clock_spine::pad_buffer]
set added 0

proc add_pads {clock count} {
  global added pad_master block
  set location [[$clock getInst] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set pad_name $::env(ECO_PREFIX)_clock_pad_$added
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

# tiles to within ECO_TILE_PIN_SPREAD of the latest tile pin
# The branch to the western tiles ran about 25 to 33 ps later than to the eastern ones once routed
# (top-18-route, top-19 at global route), and that difference widened the unit's window. Padding
# every tile to the latest pin also moves the tiles' mean, and with it every gate branch, later:
# in top-21's route repair 274 pads put about 26 ps on every branch, against the 600 ps limit. The
# tiles meet no other tile's registers, so only a tile that is earlier than the latest by more than
# ECO_TILE_PIN_SPREAD is padded, and to within it.
set tile_pins [clock_tiles::tile_pins]
set latest_pin -inf
foreach pin $tile_pins {
  set latest_pin [expr {max($latest_pin, [get_property $pin arrival_max_rise])}]
}
set pin_spread $::env(ECO_TILE_PIN_SPREAD)
set pin_sum 0.0
foreach pin $tile_pins {
  set arrival [get_property $pin arrival_max_rise]
  set steps [expr {max(0, int(ceil(($latest_pin - $pin_spread - $arrival) / $pad_delay)))}]
  set gate [[clock_tiles::driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
  add_pads [$gate findITerm CLK] $steps
  set pin_sum [expr {$pin_sum + $arrival + $steps * $pad_delay}]
  puts [format "eco_clock: %s at %.1f ps, %d pads ahead of %s" [get_full_name $pin] $arrival $steps [$gate getName]]
}
set tiles_mean [expr {$pin_sum / [llength $tile_pins] + [clock_tiles::tile_tree_mean]}]

# gate branches to the tiles' registers
set means [clock_spine::gate_means]
set values [lsort -real [dict values $means]]
puts [format "eco_clock: tile registers mean %.1f ps; %d gate branches, means %.1f to %.1f ps" \
  $tiles_mean [dict size $means] [lindex $values 0] [lindex $values end]]

set removed 0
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
    if {![regexp {clk_pad_|clock_pad_} [$pad getName]]} {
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
  # still late without pads: the clock from one or two levels up the spine's tree, the first whose
  # gain (the arrival at the gate's pin against that at the level's input) covers the lateness, and
  # pads for what it overshoots
  if {$steps < 0} {
    set late [expr {-$steps * $pad_delay}]
    set pin_arrival [get_property [get_pins $name/[[$clock getMTerm] getName]] arrival_max_rise]
    set driver [[clock_tiles::driver [$clock getNet]] getInst]

    # A slow-pin or a max-length buffer between the gate and its tap moves up with the gate. In the
    # first pass of top-19-route such buffers kept three late branches from moving at all.
    set moved $clock
    while {![regexp {^clk_spine_(tap|node)_} [$driver getName]]
           && [string match BUF* [[$driver getMaster] getName]]} {
      set moved [$driver findITerm A]
      set pin_arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
      set upper [clock_tiles::driver [$moved getNet]]
      if {$upper eq ""} {
        break
      }
      set driver [$upper getInst]
    }
    set best ""
    set best_gain 0.0
    for {set level 1} {$level <= 2} {incr level} {
      if {![regexp {^clk_spine_(tap|node)_} [$driver getName]]} {
        break
      }
      set best [[$driver findITerm A] getNet]
      set best_gain [expr {$pin_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      if {$best_gain >= $late - $pad_delay / 2} {
        break
      }
      # the root's input is driven by the clock port, and nothing lies above it
      set upper [clock_tiles::driver $best]
      if {$upper eq ""} {
        break
      }
      set driver [$upper getInst]
    }
    if {$best ne ""} {
      $moved disconnect
      $moved connect $best
      set extra [expr {max(0, int(round(($best_gain - $late) / $pad_delay)))}]
      add_pads $moved $extra
      incr hoisted
      puts [format "eco_clock: %s at %.1f ps up to %s, %.1f ps gained for %.1f ps late, %d pads" \
        $name $mean [$best getName] $best_gain $late $extra]
    } else {
      puts [format "eco_clock: %s at %.1f ps left %.1f ps late" $name $mean $late]
    }
  }

  # early branch: one pad more for each step, beside the gate
  if {$steps > 0} {
    add_pads $clock $steps
  }
}
# Drivers whose every load moved up are removed, since the router stops on a net that has a
# driver and no guide (DRT-0222, clk_spine_tap_4 and clk_spine_tap_11 in the first pass on
# top-21-route); their input nets are then routed again with the rest.
set dropped {}
while 1 {
  set empty {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1
        && ![llength [$output getBTerms]]} {
      lappend empty $inst
    }
  }
  if {![llength $empty]} {
    break
  }
  foreach inst $empty {
    set output [[$inst findITerm Y] getNet]
    lappend dropped [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
puts "eco_clock: $removed pads removed, $added added, $hoisted gates one level up, [llength $dropped] drivers without loads removed: $dropped"
