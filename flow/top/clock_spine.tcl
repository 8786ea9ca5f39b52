# The spine's clock tree, built around the tree builder.
#
# The stock tree put the spine's flops at 650 to 850 ps at SS (top-09-cts, top-10-cts): 220 ps of
# it from the port to its root at the west edge, and up to 19 delay buffers on every branch,
# because the tree builder clustered the 103 clock gates in fours over up to 320 um and then
# balanced every gate's subtree and the ungated registers to the deepest one.
# Here, as the plan describes, a trunk runs from the port along the band above the SRAMs to the
# spine's centre. The gates are grouped by location (k-means, 16 groups, split again until every
# gate is within 50 um of its group's centre), a tap buffer stands at each group's centre and
# drives its gates' clock pins, and a binary tree of placed buffers runs
# from the trunk's end to the taps, each node at the centre of its taps. The ungated registers are
# grouped the same way, each group behind a buffer on its nearest tap. The tree builder then
# builds only the nets below the gates and those buffers (-clk_nets), and keeps the trunk and the
# taps' tree as they are. After the tree, each gate or group whose registers arrive early gets
# buffers ahead of it up to a common target.

namespace eval clock_spine {
  variable hop 120.0
  variable taps_wanted 16
  variable taps {}
  variable free_nets {}
  variable free_size 25
  variable tap_reach 50.0
}

proc clock_spine::plain {name} {
  return [string map {\\ ""} $name]
}

proc clock_spine::centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A load's clock pin, which for an SRAM lies on its left edge, not at its centre.
proc clock_spine::pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre_of [$iterm getInst]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_spine::mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# indices of the points in k groups: seeded at quantiles of x, ten rounds of Lloyd's algorithm
proc clock_spine::kmeans {points k} {
  set order [lsort -real -index 1 [lmap point $points {list $point [lindex $point 0]}]]
  set seeds {}
  for {set i 0} {$i < $k} {incr i} {
    lappend seeds [lindex $order [expr {int(($i + 0.5) * [llength $points] / $k)}] 0]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $k {}]
    set index 0
    foreach point $points {
      set best 0
      set distance inf
      set j 0
      foreach seed $seeds {
        set d [expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])}]
        if {$d < $distance} {
          set distance $d
          set best $j
        }
        incr j
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set seeds [lmap group $groups seed $seeds {
      expr {[llength $group] ? [mean_point [lmap i $group {lindex $points $i}]] : $seed}
    }]
  }
  return [lmap group $groups {if {![llength $group]} continue; set group}]
}

# A group whose farthest point lies beyond the reach of its centre is split in two (k-means), until
# none is. With 16 groups alone, one tap drove gates up to 166 um away, the tree builder's repair put
# a buffer on that net, and the activation bank's read gate behind it came 75 ps after the other
# gates (top-13-cts).
proc clock_spine::within_reach {points groups reach} {
  set kept {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set members [lmap i $group {lindex $points $i}]
    lassign [mean_point $members] x y
    set far 0.0
    foreach point $members {
      set far [expr {max($far, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    set halves [expr {$far > $reach && [llength $group] > 1 ? [kmeans $members 2] : {}}]
    if {[llength $halves] < 2} {
      lappend kept $group
      continue
    }
    foreach half $halves {
      lappend groups [lmap i $half {lindex $group $i}]
    }
  }
  return $kept
}

# one node of the tree: a tap for one group, else a buffer at the groups' centre and two halves
# split at the median of the longer side
proc clock_spine::node {clusters parent level index} {
  variable taps
  set centres [lmap cluster $clusters {lindex $cluster 0}]
  lassign [mean_point $centres] x y
  if {[llength $clusters] == 1} {
    set members [lindex $clusters 0 1]
    set net [clock_tiles::add_buffer clk_spine_tap_[llength $taps] $x $y $parent]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps [list $x $y $net [llength $members]]
    return
  }
  set net [clock_tiles::add_buffer clk_spine_node_${level}_$index $x $y $parent]
  set xs [lsort -real [lmap centre $centres {lindex $centre 0}]]
  set ys [lsort -real [lmap centre $centres {lindex $centre 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list clock_spine::by_axis $axis] $clusters]
  set half [expr {[llength $sorted] / 2}]
  node [lrange $sorted 0 [expr {$half - 1}]] $net [expr {$level + 1}] [expr {2 * $index}]
  node [lrange $sorted $half end] $net [expr {$level + 1}] [expr {2 * $index + 1}]
}

proc clock_spine::by_axis {axis a b} {
  set u [lindex $a 0 $axis]
  set v [lindex $b 0 $axis]
  return [expr {$u < $v ? -1 : ($u > $v ? 1 : 0)}]
}

proc clock_spine::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# every spine gate FIRM, which the legaliser does not move; the tiles' gates move later with their
# branch (clock_tiles::build)
proc clock_spine::hold_gates {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst] && [$inst getName] ni $clock_tiles::gates} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "clock_spine: $count clock gates held in place"
}

proc clock_spine::build {} {
  variable hop
  variable taps_wanted
  variable tap_reach
  variable taps
  variable free_nets
  variable free_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set port_net [$port getNet]

  # the port's loads: clock gates and ungated registers (the tile gates have left already)
  set gates {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      error "clock_spine: macro [$inst getName] on the clock port's net"
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $gates]} {
    error "clock_spine: no clock gate on the clock port's net"
  }

  # the spine: the extent of those loads; the band between the SRAMs and the upper tiles
  set x_low inf
  set x_high -inf
  set y_low inf
  set y_high -inf
  foreach iterm [concat $gates $registers] {
    lassign [centre_of [$iterm getInst]] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set sram_high -inf
  set upper_low inf
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match fakeram* $master]} {
      set sram_high [expr {max($sram_high, [$box yMax] / double($dbu))}]
    } elseif {$master eq "tcu_tile" && [$box yMin] / double($dbu) > $middle} {
      set upper_low [expr {min($upper_low, [$box yMin] / double($dbu))}]
    }
  }
  # the trunk runs along the band's middle
  set band [expr {($sram_high + $upper_low) / 2}]
  set centre [expr {($x_low + $x_high) / 2}]
  set box [$port getBBox]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts [format "clock_spine: %d gates and %d ungated registers over %.1f to %.1f um by %.1f to %.1f um; band at %.2f um" \
    [llength $gates] [llength $registers] $x_low $x_high $y_low $y_high $band]

  # trunk: port to centre in hops
  set net [clock_tiles::add_buffer clk_spine_root 2.0 $port_y $port_net]
  set start 2.0
  set count [expr {max(1, int(ceil(($centre - $start) / $hop)))}]
  for {set i 1} {$i < $count} {incr i} {
    set net [clock_tiles::add_buffer clk_spine_trunk_$i [expr {$start + $i * ($centre - $start) / $count}] $band $net]
  }
  set centre_net [clock_tiles::add_buffer clk_spine_centre $centre $band $net]

  # the gates in groups by location (k-means), a tap buffer at each group's centre
  set points [lmap iterm $gates {centre_of [$iterm getInst]}]
  set groups [within_reach $points [kmeans $points [expr {min($taps_wanted, [llength $gates])}]] $tap_reach]
  set clusters {}
  foreach group $groups {
    set members [lmap index $group {lindex $gates $index}]
    set member_points [lmap index $group {lindex $points $index}]
    lappend clusters [list [mean_point $member_points] $members]
  }
  # a binary tree of buffers from the centre to the taps, each node at the centre of its taps
  set taps {}
  node $clusters $centre_net 1 0
  foreach tap $taps {
    lassign $tap x y tap_net count
    puts [format "clock_spine: %s at (%.1f, %.1f) um, %d gates" [$tap_net getName] $x $y $count]
  }

  # the ungated registers in groups too, each group's buffer on its nearest tap
  set free_nets {}
  if {[llength $registers]} {
    set points [lmap iterm $registers {centre_of [$iterm getInst]}]
    set groups [kmeans $points [expr {max(1, int(ceil([llength $registers] / double($free_size))))}]]
    set index 0
    foreach group $groups {
      lassign [mean_point [lmap i $group {lindex $points $i}]] x y
      set best ""
      set distance inf
      foreach tap $taps {
        lassign $tap tx ty tap_net
        set d [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$d < $distance} {
          set distance $d
          set best $tap_net
        }
      }
      set net [clock_tiles::add_buffer clk_spine_free_$index $x $y $best]
      foreach i $group {
        set iterm [lindex $registers $i]
        $iterm disconnect
        $iterm connect $net
      }
      lappend free_nets $net
      puts [format "clock_spine: %s at (%.1f, %.1f) um, %d ungated registers" [$net getName] $x $y [llength $group]]
      incr index
    }
  }
}

# The nets that the tree builder builds: the ungated groups' nets, every net that a clock gate
# drives apart from the tiles' gates (which drive the tiles' pins directly), and the register port's
# clock. The taps drive their gates directly.
proc clock_spine::tree_nets {} {
  variable free_nets
  set block [ord::get_db_block]
  set nets [lmap net $free_nets {$net getName}]
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set tile 0
    foreach iterm [$gclk getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "tcu_tile"} {
        set tile 1
      }
    }
    if {!$tile} {
      lappend nets [$gclk getName]
    }
  }
  lappend nets [[[$block findBTerm reg_clk] getNet] getName]
  return $nets
}

# An ICGx1 drove its subtree's root 60 um away at 212 ps of slew and 112 ps of delay (top-13-cts).
proc clock_spine::resize_gates {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_spine: no master $name"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst] && [[$inst getMaster] getName] ne $name} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock_spine: $count clock gates now $name"
}

# The gates' branches after the tree. The taps reach the gates' clock pins over about 100 ps, and
# the trees below the gates take 60 to 160 ps (top-12-cts), so each gate whose registers arrive
# early is delayed, by buffers ahead of its clock pin, to a common target: the given quantile of
# the gates' mean arrivals. With the 90th percentile alone, the gates above it left the spine's
# latest flops 50 to 90 ps after its mean, and with the latest gate as target one deep branch set
# the whole unit's window (u_gate_weight's fourth clone, 43 ps after the next, top-19). So each gate
# above the target first takes its clock one level up the spine's tree, from its tap's input, which
# gains the tap's delay of about 30 ps, and the rest are then padded to the target.
namespace eval clock_spine {
  variable pad_buffer BUFx4f_ASAP7_75t_SL
  variable pad_quantile 0.9
  variable hoist_margin 10.0
}

proc clock_spine::hoist_late_gates {means target} {
  variable hoist_margin
  set block [ord::get_db_block]
  set hoisted 0
  dict for {name mean} $means {
    if {$mean <= $target + $hoist_margin} {
      continue
    }
    set gate [$block findInst $name]
    set clock [$gate findITerm [expr {[is_gate $gate] ? "CLK" : "A"}]]
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_spine_tap_* [$driver getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $upper
    puts [format "clock_spine hoist: %s from %s, mean %.1f ps against %.1f ps" $name [$driver getName] $mean $target]
    incr hoisted
  }
  return $hoisted
}

proc clock_spine::gate_means {} {
  set sums [dict create]
  foreach pin [clock_tiles::spine_flops] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set gate [gate_above [sta::sta_to_db_inst [$pin instance]]]
    if {$gate eq ""} {
      continue
    }
    dict lappend sums [$gate getName] $arrival
  }
  set means [dict create]
  dict for {name arrivals} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# the clock gate, or the ungated group's buffer, whose output reaches a register through buffers
# only, or ""
proc clock_spine::gate_above {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_gate $driver] || [string match clk_spine_free_* [$driver getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_spine::align_gates {} {
  variable pad_buffer
  variable pad_quantile
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set means [gate_means]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($pad_quantile * ([llength $sorted] - 1))}]]
  puts [format "clock_spine align_gates: %d gates, means %.1f to %.1f ps, target %.1f ps" \
    [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target]
  if {[hoist_late_gates $means $target]} {
    estimate_parasitics -placement
    set means [gate_means]
    set sorted [lsort -real [dict values $means]]
    puts [format "clock_spine align_gates: after hoisting, means %.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
  }
  if {$target - [lindex $sorted 0] <= 30} {
    return
  }
  # one round measures a buffer's delay on the earliest gate, the next pads every gate
  set step 0
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set pads 0
    dict for {name mean} $means {
      set gap [expr {$target - $mean}]
      set count [expr {$round == 0 ? ($gap > 30 ? 1 : 0) : int(round($gap / $step))}]
      if {$round == 0 && $mean != [lindex $sorted 0]} {
        set count 0
      }
      set gate [$block findInst $name]
      set port [expr {[is_gate $gate] ? "CLK" : "A"}]
      for {set i 0} {$i < $count} {incr i} {
        set clock [$gate findITerm $port]
        set location [$gate getLocation]
        set buffer_name clk_pad_${added}
        insert_buffer -buffer_cell $pad_buffer -net [[$clock getNet] getName] \
          -load_pins [list [get_pins $name/$port]] \
          -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
          -buffer_name $buffer_name -net_name ${buffer_name}_net
        [[$gate findITerm $port] getNet] setSigType CLOCK
        incr added
        incr pads
      }
    }
    estimate_parasitics -placement
    set before $means
    set means [gate_means]
    if {$round == 0} {
      set first [lindex [lsort -real -stride 2 -index 1 $before] 0]
      set step [expr {[dict get $means $first] - [dict get $before $first]}]
      puts [format "clock_spine align_gates: one %s adds %.1f ps" $pad_buffer $step]
      if {$step < 3} {
        error "clock_spine: a pad buffer adds only $step ps"
      }
    }
    set values [lsort -real [dict values $means]]
    puts [format "clock_spine align_gates round %d: %d buffers, means %.1f to %.1f ps" \
      $round $pads [lindex $values 0] [lindex $values end]]
    if {$round > 0 && !$pads} {
      break
    }
  }
  global_connect
  detailed_placement
}

# The loads' indices on each side of every SRAM that stands between them, west to east. A gate
# whose registers lie on both sides of an SRAM got one tree whose far leaves crossed the macro:
# weight buffer macro 2's read registers had clock slews up to 199.1 ps at TT behind it (signoff-top-06),
# and bank 1's read gate, 288 registers west and east of its high data macro, clocked them 116 to
# 175 ps after its clock pin, against about 95 ps for a gate of 128 registers on one side
# (top-23-grt). A side with fewer than sram_side_min loads stays with its neighbour. At 16, the
# nine of weight buffer 2's read registers east of its macro stayed with the 119 west of it, and their
# leaves across the macro came 617.3 to 622.3 ps at SS, the unit's latest but one (top-25-grt).
namespace eval clock_spine {
  variable sram_side_min 1
  # The clones' groups from k-means are split again until every load lies within this reach (um,
  # x plus y) of its group's centre. The k-means seeds at quantiles of x left one register of the
  # collector's result slot 0, 229 um east of the others, in a group of 43 at the west end, and it
  # came at 650.1 ps, the unit's latest (top-25-grt).
  variable gate_reach 50.0
  # and each clone clocks at most this many loads: split at the macros, slot 0's gate kept its 256
  # registers at the west end in one group, and a gate of 266 (bank 0's write gate) spread its
  # registers over 28 ps at global route against 3 to 8 ps for one of 128 (top-23-grt)
  variable gate_loads 160
}

# every SRAM's outline in um: left, bottom, right, top
proc clock_spine::sram_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  return $boxes
}

proc clock_spine::sides_of_macros {points} {
  variable sram_side_min
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set cuts {}
  foreach box [sram_boxes] {
    lassign $box x_low y_low x_high y_high
    if {[lindex $xs 0] < $x_low && [lindex $xs end] > $x_high
        && [lindex $ys 0] < $y_high && [lindex $ys end] > $y_low} {
      lappend cuts [expr {($x_low + $x_high) / 2}]
    }
  }
  set sides [lrepeat [expr {[llength $cuts] + 1}] {}]
  set cuts [lsort -real $cuts]
  set index 0
  foreach point $points {
    set side 0
    foreach cut $cuts {
      if {[lindex $point 0] > $cut} {
        incr side
      }
    }
    lset sides $side [concat [lindex $sides $side] $index]
    incr index
  }
  set kept {}
  foreach side $sides {
    if {![llength $side]} {
      continue
    }
    if {[llength $kept] && ([llength $side] < $sram_side_min || [llength [lindex $kept end]] < $sram_side_min)} {
      lset kept end [concat [lindex $kept end] $side]
    } else {
      lappend kept $side
    }
  }
  return $kept
}

# Where a gate of the given width stands among its loads: at the register nearest their centre,
# and clear of any SRAM on that register's side of it. At the centre itself weight buffer 2's read
# gate fell 1.2 um short of its macro's west edge, the legaliser moved it to the macro's east side,
# and its tree crossed the macro to reach the 100-odd registers in the channel west of it: they
# came 575.2 to 669.5 ps at SS (top-24 at global route), the unit's latest.
proc clock_spine::seat_of {loads points width} {
  lassign [mean_point $points] x y
  set best ""
  set distance inf
  foreach load $loads point $points {
    if {[[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $point
    }
  }
  if {$best ne ""} {
    lassign $best x y
  }
  set reach [expr {$width / 2.0 + 0.5}]
  foreach box [sram_boxes] {
    lassign $box left bottom right top
    if {$y < $bottom || $y > $top || $x < $left - $reach || $x > $right + $reach} {
      continue
    }
    set x [expr {$x < ($left + $right) / 2 ? $left - $reach : $right + $reach}]
  }
  return [list $x $y]
}

# A gate whose registers spread far gets a deep tree with a late tail: the weight path's gate clocks
# registers and SRAMs over 470 um, and its last registers came 150 ps after the others
# (top-12-cts). Such a gate is cloned, one clone for each group of its loads (k-means), each clone
# at its group's centre with the same enable and test enable. Every other gate moves to its loads'
# centre too, since the tree builder moves it there later: in top-20 bank 1's read gate moved 135 um
# after the taps were grouped, and came 88 ps late on a 116 um wire from its tap.
proc clock_spine::clone_spread_gates {limit} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set cloned 0
  foreach iterm [$port_net getITerms] {
    set gate [$iterm getInst]
    if {![is_gate $gate]} {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gclk getITerms] {
      if {[$load getIoType] ne "OUTPUT"} {
        lappend loads $load
      }
    }
    set points [lmap load $loads {pin_point $load}]
    set groups {}
    foreach side [sides_of_macros $points] {
      set members [lmap i $side {lindex $points $i}]
      set xs [lsort -real [lmap point $members {lindex $point 0}]]
      set ys [lsort -real [lmap point $members {lindex $point 1}]]
      set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
      set found [kmeans $members [expr {max(1, int(ceil($span / $limit)),
        int(ceil([llength $members] / double($clock_spine::gate_loads))))}]]
      foreach group [within_reach $members $found $clock_spine::gate_reach] {
        lappend groups [lmap i $group {lindex $side $i}]
      }
    }
    set index 0
    foreach group $groups {
      lassign [seat_of [lmap i $group {lindex $loads $i}] [lmap i $group {lindex $points $i}] \
        [expr {[[$gate getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]] x y
      if {$index == 0} {
        set target $gate
      } else {
        set name [$gate getName]_clone_$index
        set target [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach i $group {
          set load [lindex $loads $i]
          $load disconnect
          $load connect $net
        }
        incr cloned
      }
      set dbu [$block getDbUnitsPerMicron]
      set master [$target getMaster]
      $target setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $target setPlacementStatus PLACED
      puts [format "clock_spine: %s with %d loads at (%.1f, %.1f) um" [$target getName] [llength $group] $x $y]
      incr index
    }
  }
  puts "clock_spine: $cloned gate clones for loads spread over $limit um"
}
