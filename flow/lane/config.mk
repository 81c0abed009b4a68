# Lane layout settings

include $(LZD_ROOT)/kit/kit.mk
include $(LZD_BUILD)/kit/cells.mk

# The lane's build folder, which a trial may move
LZD_LANE ?= $(LZD_BUILD)/lane
include $(LZD_ROOT)/flow/lane/grid.mk
-include $(LZD_LANE)/floorplan/floorplan.mk

# Design
export DESIGN_NAME = lzd_lane
export DESIGN_NICKNAME = lzd_lane
export PLATFORM = asap7
export ASAP7_USE_VT = $(KIT_VT)
export SYNTH_NETLIST_FILES = $(LZD_LANE)/synth/lzd_lane.v
export SDC_FILE = $(LZD_ROOT)/constraints/lzd_lane.func.sdc
export ADDITIONAL_LEFS = $(KIT_SRAM_LEF)
export ADDITIONAL_LIBS = $(KIT_SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeram.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIBS_FF) $(KIT_SRAM_LIB)

# Floorplan
export DIE_AREA = $(LANE_DIE_AREA)
export CORE_AREA = $(LANE_CORE_AREA)
export FOOTPRINT_TCL = $(LZD_LANE)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(LZD_LANE)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LZD_ROOT)/flow/lane/tapcell.tcl
export LANE_TAP_DISTANCE = 25
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(LZD_ROOT)/flow/hooks/scan_free.tcl
export POST_FLOORPLAN_TCL = $(LZD_ROOT)/flow/scan/swap.tcl

# Power grid
export PDN_TCL = $(LZD_ROOT)/flow/lane/pdn.tcl
export LANE_GRID_RAIL_PITCH LANE_GRID_M5_WIDTH LANE_GRID_M5_SPACING LANE_GRID_M5_PITCH LANE_GRID_M5_OFFSET
export LANE_GRID_M6_WIDTH LANE_GRID_M6_SPACING LANE_GRID_M6_PITCH LANE_GRID_M6_OFFSET
export LANE_GRID_SRAM_PITCH LANE_GRID_SRAM_OFFSET

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export SCAN_BAND_UM = 5.4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LZD_ROOT)/flow/scan/stitch.tcl
export LZD_PLACE_MARGIN = 60
export POST_DETAIL_PLACE_TCL = $(LZD_ROOT)/flow/hooks/place_repair.tcl

# Clock tree
export CTS_BUF_LIST = $(KIT_CLOCK_BUFFERS)
export LZD_CLOCK_INVERTERS = $(KIT_CLOCK_INVERTERS)
export LZD_CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export LZD_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(LZD_ROOT)/flow/hooks/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LZD_ROOT)/flow/hooks/cts_repair.tcl
export LZD_SDC = $(SDC_FILE)
export LZD_CTS_MARGIN = 40
export HOLD_SLACK_MARGIN = 20
# Scan order by clock arrival after the tree, as at the top (flow/scan/order.tcl)
export LZD_SCAN_ORDER_TOLERANCE = 0
export LZD_SCAN_ORDER_REACH = 25

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LZD_ROOT)/flow/lane/grt_prepare.tcl
# Clock nets that drive only tree cells stay on M5 and M6 in both routers, where the router lays them, so that the
# launch clock at global route follows the routed tree
export LZD_CLOCK_CELLS = $(KIT_CLOCK_BUFFERS) $(KIT_CLOCK_INVERTERS)
export LZD_CLOCK_TRUNK_LAYERS = M5-M6
# Nets into the SRAM pins stay on M5 and M6, where they cross the SRAMs, in both routers. Global route laid the
# probability SRAMs' address and enable nets on M6 and the router partly on M4 beside the SRAMs, and the estimate
# read them 10% high (record lane-correlation-1).
export LZD_SRAM_INPUT_LAYERS = M5-M6
export LZD_GRT_MARGIN = 25

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(LZD_ROOT)/flow/lane/route_prepare.tcl
# Signal nets of 20 um and more keep to the layer pair that holds at least 60% of their global route, as at the top
export LZD_ROUTE_KEEP_LENGTH = 20
export LZD_ROUTE_KEEP_SHARE = 0.6
# The routed lane is not repaired again, so this margin only bounds what its slack may lose to sign-off.
export LZD_ROUTE_MARGIN = 10
