# The tile gates leave the stock tree; they get a branch of their own after it.
source $::env(PROJECT_DIR)/flow/top/clock_tiles.tcl
clock_tiles::prepare
source $::env(PROJECT_DIR)/flow/top/clock_spine.tcl
# Every clock gate at the drive strength that its branch needs (CLOCK_GATE_MASTER).
if {[info exists ::env(CLOCK_GATE_MASTER)] && $::env(CLOCK_GATE_MASTER) ne ""} {
  clock_spine::resize_gates $::env(CLOCK_GATE_MASTER)
}
# The spine's trunk and H-tree to its taps; the tree builder builds only the nets below them.
if {![info exists ::env(CLOCK_SPINE)] || $::env(CLOCK_SPINE)} {
  clock_spine::clone_spread_gates $::env(CLOCK_GATE_SPREAD)
  clock_spine::build
  global_connect
  # The gates stand legalised among their registers and stay there: the legalisation after the tree
  # builder had moved weight buffer 2's read gate 17 um, across its macro, out of the way of its own
  # tree's buffers (top-24).
  detailed_placement
  clock_spine::hold_gates
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [join [clock_spine::tree_nets] " "]]
  puts "clock_spine: the tree builder builds [llength [clock_spine::tree_nets]] nets"
}
