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
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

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
export TOP_TOOL_SETTINGS TOP_TOOL_NET_LAYERS TOP_TOOL_CTS_FLAGS TOP_TOOL_ECO_HOLD_FLAGS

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
export SCAN_ORDER_HEAD = $(TOP_SCAN_HEAD)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LZD_ROOT)/flow/top/scan_chain.tcl
export LZD_PLACE_MARGIN = 60
# Setup uncertainty of both clocks in the constraints, and the clock tree's on-chip variation that placement adds to
# it: 5% late and 5% early on the mean latency of the top's registers at SS, 414 ps in run signoff-3
export LZD_SETUP_UNCERTAINTY = 40
export LZD_PLACE_TREE_OCV = 41
export PRE_DETAIL_PLACE_TCL = $(LZD_ROOT)/flow/top/regions.tcl
export POST_DETAIL_PLACE_TCL = $(LZD_ROOT)/flow/top/place_repair.tcl

# Clock tree
# The tree takes the kit's LVT clock buffers from x4 up, since the weaker ones left leaves of 100 ps slew at SS
export CTS_BUF_LIST = $(filter-out BUFx2_% BUFx3_%,$(KIT_CLOCK_BUFFERS))
export LZD_CLOCK_CELLS = $(KIT_CLOCK_BUFFERS) $(KIT_CLOCK_INVERTERS)
export LZD_CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export LZD_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export LZD_CLOCK_DELAY_LIMIT = 40
# Change of ctl_clk's offset from clk between the tree and sign-off's extraction, measured on run signoff-4 with the
# measured layer RC table (+4.7 and +3.8 ps; record ctl-drift-1)
export LZD_CLOCK_DRIFT_SLOW = 5
export LZD_CLOCK_DRIFT_FAST = 4
# Offset of each lane's registers from the top registers' mean on clk that the tree must hold at SS and FF: the
# specification's 62.5 ps less 18.4 ps, the largest change of a lane's offset between the tree and sign-off in run
# signoff-4 (record clock-plan-2)
export LZD_LANE_CLOCK_TARGET = 44
export LZD_LANE_LIB_SLOW = $(TOP_LANE_LIB_SLOW)
export LZD_LANE_LIB_FAST = $(TOP_LANE_LIB_FAST)
export LZD_CLOCK_SLEW = 50
export LZD_CLOCK_SLEW_ROUNDS = 6
export LZD_CLOCK_LANE_REACH = 10
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} $(TOP_TOOL_CTS_FLAGS)
# Lead asked of the tree on each lane's clock pin, in ps. Without it the lanes' registers were clocked 20 to 47 ps after
# the top registers' mean at SS in a build with the top's own wire rows; 15 ps put them at -16 to +17 ps, 25 ps at
# -26 to +6 ps (record clock-plan-3)
export LZD_LANE_CLOCK_LEAD = 15
export PRE_CTS_TCL = $(LZD_ROOT)/flow/top/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LZD_ROOT)/flow/top/cts_repair.tcl
export LZD_SDC = $(SDC_FILE)
export LZD_CTS_MARGIN = 40
export HOLD_SLACK_MARGIN = 20
export LZD_SCAN_ORDER_TOLERANCE = 0
# Farthest hop, in um, that the order takes to reach a leaf clocked early enough: one clock cluster across
export LZD_SCAN_ORDER_REACH = 25
# Extra hold on the core clock's inputs for flat timing, which counts the port budgets from the mean arrival over both
# levels; the lanes moved that reference by 17.7 ps at FF in run top-final-1
export LZD_PORT_HOLD_LEAD = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LZD_ROOT)/flow/top/grt_prepare.tcl
export LZD_GRT_MARGIN = 25
# Clock nets that drive only tree cells stay on M6 and M7 in both routers, so that the clock latency at global route
# follows the routed trunks (record endpoint-split-1)
export LZD_CLOCK_TRUNK_LAYERS = M6-M7
# Layer pairs of the interface buses, set before global route, for the nets of each bit of 50 um or more, and the
# buses whose bits get a free track beside them on M6 and M7 (doc/floorplan.rst, Routing)
export LZD_BUS_LAYERS = M6-M7:u_lane_3/* M6-M7:u_lane_4/* M6-M7:u_lane_5/* \
  M4-M5:u_lane_0/* M4-M5:u_lane_2/* M4-M5:u_lane_6/*
export LZD_BUS_LENGTH = 50
export LZD_BUS_MAX_ENDS = 64
export LZD_BUS_SPACED = u_lane_3/* u_lane_4/* u_lane_5/*

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(LZD_ROOT)/flow/top/route_prepare.tcl
export LZD_ROUTE_MARGIN = 10
# Signal nets of 20 um and more keep to the layer pair that holds at least 60% of their global route. Without that the
# router moved a third of the long wire to other pairs, and the top's endpoint slack at global route was up to 46 ps
# from sign-off's (record endpoint-split-1).
export LZD_ROUTE_KEEP_LENGTH = 20
export LZD_ROUTE_KEEP_SHARE = 0.6

# ECO
export LZD_ECO_SLEW_MARGIN = 10
export LZD_ECO_HOLD_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(LZD_ROOT)/flow/top/final_prepare.tcl
