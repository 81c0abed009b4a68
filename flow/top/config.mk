# Top layout settings

include $(LZD_ROOT)/kit/kit.mk
include $(LZD_BUILD)/kit/cells.mk
include $(LZD_ROOT)/flow/top/grid.mk
-include $(TOP_FLOORPLAN_DIR)/floorplan.mk

# Design
export DESIGN_NAME = lzd_top
export DESIGN_NICKNAME = lzd_top
export PLATFORM = asap7
export ASAP7_USE_VT = $(KIT_VT)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(LZD_ROOT)/constraints/lzd_top.func.sdc
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB)
export GDS_ALLOW_EMPTY = lzd_lane

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS_SS) $(TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIBS_FF) $(TOP_LANE_LIB_FAST) $(KIT_SRAM_LIB)

# Floorplan
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export TOP_FLOORPLAN_DIR
export FOOTPRINT_TCL = $(TOP_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
# Rows beside a lane are cut across the whole side channel, because repair buffers legalized into the
# channels between columns overflowed them at global route.
export MACRO_ROWS_HALO_X = $(TOP_ROWS_HALO_X)
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LZD_ROOT)/flow/top/tapcell.tcl
export TOP_TAP_DISTANCE = 25
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(LZD_ROOT)/flow/hooks/scan_free.tcl
export POST_FLOORPLAN_TCL = $(LZD_ROOT)/flow/top/floorplan.tcl

# Power grid
export PDN_TCL = $(LZD_ROOT)/flow/top/pdn.tcl
export TOP_GRID_RAIL_PITCH
export TOP_GRID_M7_WIDTH TOP_GRID_M7_SPACING TOP_GRID_M7_PITCH TOP_GRID_M7_OFFSET
export TOP_GRID_M8_WIDTH TOP_GRID_M8_SPACING TOP_GRID_M8_PITCH TOP_GRID_M8_OFFSET
export TOP_GRID_M9_WIDTH TOP_GRID_M9_SPACING TOP_GRID_M9_PITCH TOP_GRID_M9_OFFSET
export TOP_GRID_CUT_PITCH_M6_M7 TOP_GRID_CUT_PITCH_M8_M9

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export TOP_SCAN_BAND_UM = 5.4
export TOP_SCAN_HEAD = scan_first_q*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LZD_ROOT)/flow/top/scan_chain.tcl
export LZD_PLACE_MARGIN = 60
export POST_DETAIL_PLACE_TCL = $(LZD_ROOT)/flow/hooks/place_repair.tcl

# Clock tree
export CTS_BUF_LIST = $(KIT_CLOCK_BUFFERS)
