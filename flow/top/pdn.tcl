add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump lattice
set bump_columns [dict create VDD {} VSS {}]
set bump_rows [dict create VDD {} VSS {}]
set bump_file [open $::env(TOP_BUILD)/floorplan/bumps.csv]
gets $bump_file
while { [gets $bump_file line] >= 0 } {
  lassign [split $line ,] net x y
  dict lappend bump_columns $net $x
  dict lappend bump_rows $net $y
}
close $bump_file
foreach net {VDD VSS} {
  dict set bump_columns $net [lsort -real -unique [dict get $bump_columns $net]]
  dict set bump_rows $net [lsort -real -unique [dict get $bump_rows $net]]
}
set bump_pitch [expr { [lindex [dict get $bump_columns VDD] 1] - [lindex [dict get $bump_columns VDD] 0] }]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset

# Rail ends
# A row's rails take their current from the stacks under the M7 straps. Where a row ends at an
# SRAM's side or at the core's edge, up to 9.4 um of rail beyond the last stack of a net is fed from
# one end only, and clock buffers at such ends dropped VDD by 2.6% (pir-top19: rows ending at the
# west side of bank 0's low data macro and at the east side of the weight buffer's macro 1). A rail fed at both ends of a
# 10.8 um span drops as one fed from one end over 5.4 um under an even load, so each row end whose
# last stack of a net lies more than half of that away gets a strap of the net about 1 um inside
# the end. The grid starts with ground at the offset, and power lies half a pitch further.
set rail_end_reach [expr {$m7_pitch / 4}]
set rail_end_inset 1.0
set m7_clearance 1.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_centres [dict create VSS $m7_offset VDD [expr {$m7_offset + $m7_pitch / 2}]]
proc rail_end_nearest {first pitch low high end} {
  # distance from end to the nearest strap centre of first + k * pitch within [low, high]
  set best inf
  set k [expr {int(ceil(($low - $first) / $pitch))}]
  for {set c [expr {$first + $k * $pitch}]} {$c <= $high} {set c [expr {$c + $pitch}]} {
    set best [expr {min($best, abs($c - $end))}]
  }
  return $best
}
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  lappend row_ends [list $low $low $high 1] [list $high $low $high -1]
}
set added [dict create VDD {} VSS {}]
foreach end [lsort -unique $row_ends] {
  lassign $end x low high inward
  foreach net {VDD VSS} {
    set first [dict get $strap_centres $net]
    if {[rail_end_nearest $first $m7_pitch $low $high $x] <= $rail_end_reach} {
      continue
    }
    set taken 0
    foreach centre [dict get $added $net] {
      if {abs($centre - $x) <= $rail_end_reach && $centre >= $low && $centre <= $high} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    # the place nearest rail_end_inset inside the end, on the straps' 0.054 um grid, clear of
    # every strap of both nets, between 0.4 um and rail_end_reach inside the end
    set centre {}
    set best inf
    for {set step 0} {$step <= 60} {incr step} {
      set c [expr {round(($x + $inward * 0.4) / 0.054 + $inward * $step) * 0.054}]
      if {abs($c - $x) > $rail_end_reach} {
        break
      }
      set clear 1
      foreach other {VDD VSS} {
        set phase [expr {fmod($c - [dict get $strap_centres $other], $m7_pitch)}]
        if {$phase < 0} {
          set phase [expr {$phase + $m7_pitch}]
        }
        if {min($phase, $m7_pitch - $phase) < $m7_clearance} {
          set clear 0
        }
        foreach placed [dict get $added $other] {
          if {abs($placed - $c) < $m7_clearance} {
            set clear 0
          }
        }
      }
      if {$clear && abs(abs($c - $x) - $rail_end_inset) < $best} {
        set best [expr {abs(abs($c - $x) - $rail_end_inset)}]
        set centre $c
      }
    }
    if {$centre eq {}} {
      error "pdn: no room for a $net strap at the row end at $x um"
    }
    dict lappend added $net $centre
  }
}
foreach net {VDD VSS} {
  foreach centre [lsort -real [dict get $added $net]] {
    add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_width -pitch $m7_pitch \
      -offset [format %.3f $centre] -number_of_straps 1
  }
  puts "pdn: [llength [dict get $added $net]] $net straps at row ends:\
    [lmap c [lsort -real [dict get $added $net]] {format %.3f $c}]"
}

# Three M9 straps run under each bump, so the 16 um pad feeds them all, and
# M8 straps run every 10 um with those of VSS halfway between.
set m9_width 3.2
set m8_width 2.0
set m8_pitch 10.0
foreach net {VDD VSS} {
  set first_column [lindex [dict get $bump_columns $net] 0]
  foreach shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr { $first_column + $shift }] -extend_to_boundary
  }
  set first_row [lindex [dict get $bump_rows $net] 0]
  add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_width -pitch $m8_pitch \
    -offset [expr { fmod($first_row, $m8_pitch) }] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
# The rail stacks land on M3 as four single cuts on every other track at the strap's centre,
# which leaves 11 of the 15 M3 tracks under an M7 strap open for wires that cross a rail and keeps
# the V2 access of pins beside the rail clear outside 0.25 um. A 7-cut bar covered all 15 tracks
# and left top-15-route's 37 M3 errors. V4 stays an array, so its M4 bar joins the single cuts.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08 -split_cuts {M3 0.072} -ongrid {M3} -max_columns 4
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, through their M6 pins
define_pdn_grid -name tile -macro -cells tcu_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.08

# srams, from their M4 pins through a macro grid sized for about 2.5 W/mm2
# The grid brings its own M7 straps, three a net over each macro, in place of the core grid's.
# Its halo covers only the clearance below the macros, which holds no cell: with 1 um above them
# too, the rails of the rows just above had no vias over the macros' width and dropped 9.9%
# (signoff-top-01), and with none below, the core grid's vias filled the clearance and global
# routing overflowed there (top-12-grt).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo {0 1 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid sram -layers {M7 M8}
