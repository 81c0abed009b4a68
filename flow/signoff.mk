# Sign-off runs

SIGNOFF ?= signoff
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_LANE_ARGS ?=
SIGNOFF_LANE_OUT := $(BUILD)/signoff/lzd_lane
LANE_SIGNOFF := $(BUILD)/lane/signoff

include $(ROOT)/flow/top/grid.mk

# Lane supply sources
# The top's M7 straps cross the lane's M6 supply pins every TOP_GRID_M7_PITCH. Over the left column of lanes
# (u_lane_0, 3, 6 and 7) the first VDD strap lies 5.332 um and the first VSS strap 4.212 um from the lane's
# edge in the top's routed layout, which gives 15 crossings a pin strap, against 16 in the other two columns,
# so that column is used. Both figures must be measured again if the top moves its lane columns.
LANE_FEED_FIRST_VDD := 5.332
LANE_FEED_FIRST_VSS := 4.212

# Lane sign-off, every check in both modes at the corners of its configuration
# SIGNOFF_LANE_ARGS=--record writes the run's figures to runs/signoff.csv.
# Only missing files of the layout are built here, so a newer RTL does not rebuild a routed lane. The sign-off's
# rtl and equiv checks judge whether that lane still matches the sources. The supply sources are written
# again on every run, since they follow the lane's DEF.
LANE_SIGNOFF_INPUTS := $(LANE_FINAL_FILES) $(LANE_NETLIST)

.PHONY: signoff-lane
signoff-lane: $(filter-out $(wildcard $(LANE_SIGNOFF_INPUTS)),$(LANE_SIGNOFF_INPUTS))
	mkdir -p $(LANE_SIGNOFF)
	$(PYTHON) $(FLOW_DIR)/lane/power_sources.py --def $(LANE_FINAL)/$(LANE_TOP).def --layer M6 \
	  --pitch $(TOP_GRID_M7_PITCH) --first VDD $(LANE_FEED_FIRST_VDD) --first VSS $(LANE_FEED_FIRST_VSS) \
	  --out $(LANE_SIGNOFF)/power_sources.toml
	$(SIGNOFF) run signoff/lzd_lane.toml -j $(SIGNOFF_LANE_JOBS) --out $(SIGNOFF_LANE_OUT) $(SIGNOFF_LANE_ARGS)
