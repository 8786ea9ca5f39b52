# A slew limit on the data inputs of a block's timing view.
#
# write_timing_model gives each input's setup and hold as a scalar, taken at the slew of the
# block's own constraints, so the view does not grow with the slew that the parent delivers. On
# top-18-route a tile's scan input was driven through 400 um of wire by a BUFx3 (272 ps at the pin):
# the parent's view read the scalar setup, and flat timing read 514 ps more through the tile's first
# buffer, 97.5 ps of setup miss (runs/top-18-route.rst). A max_transition on every data input makes
# the parent's repair keep the slew at the pins where the scalar figures hold.
proc limit_view_input_slew {path limit} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  # the clock pins, which keep the clock slew limit of the block's own constraints
  set clocks {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      lappend clocks $pin
    }
  }
  set out {}
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      continue
    }
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && [lsearch -exact $clocks $pin] < 0} {
      lappend out "${indent}max_transition : $limit;"
      incr added
    }
  }
  if {!$added} {
    error "limit_view_input_slew: no data input in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "limit_view_input_slew: max_transition $limit on $added inputs of $path"
}
