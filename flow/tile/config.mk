TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

# design
export DESIGN_NAME = tcu_tile
export PLATFORM = asap7
# the tile's own sources, as its sign-off configuration lists them
TILE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tcu_tile.json'))['files']))"))
export VERILOG_FILES = $(abspath $(TILE_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tcu_tile.func.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# libraries, corners and wire models
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/wire_rc.tcl
# The views' inputs hold their scalar setup and hold only near the slew of the tile's own constraints
# (view_slew.tcl): the top's repair keeps the slew at the tile's data pins under this limit, in ps.
export VIEW_INPUT_SLEW = 80

# synthesis
# slang reads the SystemVerilog that the stock frontend rejects (generate-scope references)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TILE_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = tcu_lane tcu_fp32_add
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_insert.tcl
export SCAN_ENABLE_PORT = scan_en

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl
export SCAN_DOMAINS = clk 0 4
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_PORT_GATE = AND2x2_ASAP7_75t_R
export SCAN_CHAIN_LIMIT = 2500

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TILE_FLOW)/cts_pre.tcl
export CLOCK_GATE_MASTER = ICGx5_ASAP7_75t_SL
export CLOCK_LEAF_MASTER = BUFx6f_ASAP7_75t_SL
export CLOCK_TREE_MASTER = BUFx24_ASAP7_75t_SL
export CLOCK_LEAF_SIZE = 16
export CLOCK_FANOUTS = 4 16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 8
