# The tile gates leave the stock tree; they get a branch of their own after it.
source $::env(PROJECT_DIR)/flow/top/clock_tiles.tcl
clock_tiles::prepare
