# A chain climbs the west half of its strip and comes back down the east half, so that it starts and
# ends at the pin edge. The flops of one clock gate stay together along it, because a hop between two
# gated branches sees their skew and needs hold buffers.

# the clock port that reaches a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# rows of one bin height, walked in alternate directions
proc serpentine {flops upward} {
  set bin 1.08
  set rows {}
  foreach flop $flops {
    lassign $flop name x y
    dict lappend rows [expr {int(floor($y / $bin))}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upward} { set order [lreverse $order] }
  set walk {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} { set sorted [lreverse $sorted] }
    lappend walk {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $walk
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set avoid_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

# scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  set clock [$inst findITerm CLK]
  dict lappend domains [clock_port $clock] [list [$inst getName] $x $y [[$clock getNet] getName]]
}
set expected [dict create {*}[concat {*}[lmap {clock first count} $::env(SCAN_DOMAINS) {list $clock 1}]]]
foreach clock [dict keys $domains] {
  if {![dict exists $expected $clock]} {
    utl::error FLW 711 "[llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chains"
  }
}

# a port buffer in the core, at its port
proc place_at_port {buffer term} {
  set block [ord::get_db_block]
  lassign [$term getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {clock first count} $::env(SCAN_DOMAINS) {
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {

    # one strip from west to east for each chain, then the U through it
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set walk [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $strip $half end] 0]]

    # flops of one clock net together, in the order of their mean place along the path
    set branches {}
    set position 0
    foreach flop $walk {
      dict lappend branches [lindex $flop 3] [list $position [lindex $flop 0]]
      incr position
    }
    set ranked {}
    dict for {net members} $branches {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
    }
    set names {}
    foreach branch [lsort -real -index 0 $ranked] {
      lappend names {*}[lindex $branch 1]
    }
    if {[llength $names] > $chain_limit} {
      utl::error FLW 712 "chain on ${::env(SCAN_IN_PORT)}\[[expr {$first + $chain}]\] has [llength $names] flops, over $chain_limit"
    }

    # no chain ends on a synchronizer's first stage
    for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
      set flagged 0
      foreach pattern $avoid_last {
        if {[string match $pattern [lindex $names $index]]} { set flagged 1 }
      }
      if {!$flagged} break
    }
    if {$index < 0} { utl::error FLW 713 "every flop of a chain is a synchronizer's first stage" }
    set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]

    # scan input, through the port buffer if there is one
    set bit [expr {$first + $chain}]
    set input_term [$block findBTerm "${::env(SCAN_IN_PORT)}\[$bit\]"]
    set net [$input_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_port_net_$bit"]
      $input_term connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      # An unread port gets no buffer from the flow (scan_in[39] drove a flop in top-19-route), so the
      # chain's start gets one here.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] \
        "scan_in_buffer_$bit"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_net_$bit"]
      [$buffer findITerm Y] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      place_at_port $buffer $input_term
    }

    # flop to flop, QN to SI
    foreach name $names {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # In func mode scan_en is low and the chain's last flop has no reset, so the port is gated
    # with scan_en to be known after reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_GATE)] \
      "scan_out_gate_$bit"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$bit"]
    set last [$block findInst [lindex $names end]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    [$gate findITerm Y] connect $gated_net
    $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $gate setPlacementStatus PLACED
    set net $gated_net

    # scan output, at the port buffer's input if there is one
    set output_term [$block findBTerm "${::env(SCAN_OUT_PORT)}\[$bit\]"]
    set old_net [$output_term getNet]
    set driver [expr {$old_net eq "NULL" ? "NULL" : [$old_net getFirstOutput]}]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] &&
      [llength [$old_net getITerms]] == 1} {
      set sink [[$driver getInst] findITerm A]
      set old_net [$sink getNet]
      $sink disconnect
      $sink connect $net
    } else {
      # Synthesis tied the port low and left it no buffer, so the chain's end gets one here.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] \
        "scan_out_buffer_$bit"]
      set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
      $output_term disconnect
      $output_term connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      place_at_port $buffer $output_term
    }

    # tie cells left without a load
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }

    puts $report "chain $clock ${::env(SCAN_IN_PORT)}\[$bit\] ${::env(SCAN_OUT_PORT)}\[$bit\] [llength $names]"
    puts $report [join $names "\n"]
    utl::info FLW 714 "chain ${::env(SCAN_IN_PORT)}\[$bit\] on $clock: [llength $names] flops"
  }
}
close $report
