# Project's own sign-off checks

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(CHECKS_DIR)/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
CHECKS_THREADS := 4
CHECKS_OUT := $(BUILD)/checks

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/checks.mk
include $(ROOT)/kit/kit.mk
-include $(BUILD)/kit/cells.mk

CHECKS_TOOL = $(PLACE_ROUTE) -exit -threads $(CHECKS_THREADS)

# Sign-off's results of each level
CHECK_SIGNOFF_LANE ?= $(BUILD)/signoff/lzd_lane
CHECK_SIGNOFF_TOP ?= $(BUILD)/signoff/lzd_top
CHECK_LANE_NETLIST ?= $(CHECK_SIGNOFF_LANE)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
CHECK_LANE_DEF ?= $(CHECK_SIGNOFF_LANE)/layout/final.def
CHECK_TOP_DEF ?= $(CHECK_SIGNOFF_TOP)/layout/final.def

# The flow's own records of each level
CHECK_LANE_FLOW ?= $(BUILD)/lane/orfs
CHECK_TOP_FLOW ?= $(BUILD)/top/orfs
CHECK_LANE_GRT_DB ?= $(CHECK_LANE_FLOW)/results/asap7/lzd_lane/base/5_1_grt.odb
CHECK_TOP_GRT_DB ?= $(CHECK_TOP_FLOW)/results/asap7/lzd_top/base/5_1_grt.odb
CHECK_LANE_METRICS ?= $(CHECK_LANE_FLOW)/logs/asap7/lzd_lane/base
CHECK_TOP_METRICS ?= $(CHECK_TOP_FLOW)/logs/asap7/lzd_top/base
CHECK_RC ?= $(BUILD)/kit/asap7/setRC.tcl
CHECK_TOP_LANE_LIB_SLOW ?= $(BUILD)/lane/views/lzd_lane.slow.lib
CHECK_TOP_LANE_LIB_FAST ?= $(BUILD)/lane/views/lzd_lane.fast.lib
CHECK_TOP_LANE_LEF ?= $(BUILD)/lane/views/lzd_lane.lef
CHECK_TOP_FLOORPLAN ?= $(BUILD)/top/floorplan/floorplan.json

CHECK_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SRAM_MODEL ?= $(ROOT)/tb/models/fakeram_256x128.v
CHECK_CELL_LEFS ?= $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

OWN_CHECKS := check-scan-lane check-scan-top check-four-state-top check-flat-timing check-clock-levels \
  check-slvt-lane check-slvt-top check-floorplan-top check-wire-cap-lane check-wire-cap-top \
  check-endpoints-lane check-endpoints-top check-stage-slack-lane check-stage-slack-top

.PHONY: own-checks checks-bad-inputs check-four-state-lane $(OWN_CHECKS)

# Run every check, whatever the others give, and list the results
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks: $(words $(OWN_CHECKS)) run, failed:$${failed:- none}"; \
	test -z "$$failed"

# Scan shift through each level's chain
CHECK_SCAN = $(PYTHON) $(CHECKS_DIR)/scan_shift.py --cell-models $(CHECK_CELL_MODELS) \
  --macro-model $(CHECK_SRAM_MODEL) --simulator "$(CHECKS_SIMULATOR)"

check-scan-lane:
	$(CHECK_SCAN) --netlist $(CHECK_LANE_NETLIST) --top lzd_lane --clocks clk --out $(CHECKS_OUT)/scan_lane

check-scan-top:
	$(CHECK_SCAN) --netlist $(CHECK_TOP_NETLIST) --block $(CHECK_LANE_NETLIST) --top lzd_top --clocks clk ctl_clk \
	  --out $(CHECKS_OUT)/scan_top

# Four-state simulation after reset
CHECK_FOUR_STATE = $(PYTHON) $(CHECKS_DIR)/four_state.py --cell-models $(CHECK_CELL_MODELS) \
  --macro-model $(CHECK_SRAM_MODEL) --simulator "$(CHECKS_SIMULATOR)"
CHECK_FOUR_STATE_CASE ?= $(ROOT)/tests/cases/short_and_empty

check-four-state-top:
	$(CHECK_FOUR_STATE) --netlist $(CHECK_TOP_NETLIST) --block $(CHECK_LANE_NETLIST) --top lzd_top \
	  --case $(CHECK_FOUR_STATE_CASE) --out $(CHECKS_OUT)/four_state_top

# Leave out the lane's scan_out, which is its last chain flop and may hold data without reset. The top gates it with scan_en.
check-four-state-lane:
	$(CHECK_FOUR_STATE) --netlist $(CHECK_LANE_NETLIST) --top lzd_lane --controls '*valid' '*ready' \
	  --out $(CHECKS_OUT)/four_state_lane

# Flat timing and clock arrival across the levels
CHECK_FLAT = $(PYTHON) $(CHECKS_DIR)/flat_timing.py --tool "$(CHECKS_TOOL)" \
  --top-netlist $(CHECK_TOP_NETLIST) --block-netlist $(CHECK_LANE_NETLIST) \
  --top-parasitics $(CHECK_SIGNOFF_TOP)/parasitics --block-parasitics $(CHECK_SIGNOFF_LANE)/parasitics \
  --libs-slow $(KIT_LIBS_SS) $(KIT_SRAM_LIB) --libs-fast $(KIT_LIBS_FF) $(KIT_SRAM_LIB) \
  --sdc func=$(ROOT)/constraints/lzd_top.func.sdc shift=$(ROOT)/constraints/lzd_top.shift.sdc --out $(CHECKS_OUT)/flat

check-flat-timing:
	$(CHECK_FLAT) --judge timing

check-clock-levels:
	$(CHECK_FLAT) --judge clocks

# SLVT share of each level
CHECK_SLVT = $(PYTHON) $(ROOT)/kit/slvt_share.py --cap $(KIT_SLVT_CAP_PCT)

check-slvt-lane:
	@echo "slvt share: lzd_lane, $(CHECK_LANE_DEF)"
	@test -f $(CHECK_LANE_DEF) || { echo "slvt share: FAIL, missing input $(CHECK_LANE_DEF)"; exit 1; }
	@$(CHECK_SLVT) $(CHECK_LANE_DEF) || { echo "slvt share: FAIL, lzd_lane"; exit 1; }

check-slvt-top:
	@echo "slvt share: lzd_top, $(CHECK_TOP_DEF)"
	@test -f $(CHECK_TOP_DEF) || { echo "slvt share: FAIL, missing input $(CHECK_TOP_DEF)"; exit 1; }
	@$(CHECK_SLVT) $(CHECK_TOP_DEF) || { echo "slvt share: FAIL, lzd_top"; exit 1; }

# Utilization on the L and channel widths of the final top
# Read the placed DEF, since the final one no longer holds the quarter's routing blockages
CHECK_TOP_PLACED_DEF ?= $(BUILD)/top/place/lzd_top.def

check-floorplan-top:
	@for input in $(CHECK_TOP_PLACED_DEF) $(CHECK_TOP_FLOORPLAN) $(CHECK_TOP_LANE_LEF); do \
	  test -f $$input || { echo "top floorplan: FAIL, missing input $$input"; exit 1; }; \
	done
	@$(PYTHON) $(ROOT)/flow/top/check_top_floorplan.py --def $(CHECK_TOP_PLACED_DEF) --floorplan $(CHECK_TOP_FLOORPLAN) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_TOP_LANE_LEF) --placed || { echo "top floorplan: FAIL, $(CHECK_TOP_PLACED_DEF)"; exit 1; }

# Global route against sign-off
CHECK_GRT_LANE = $(PYTHON) $(CHECKS_DIR)/global_route.py --tool "$(CHECKS_TOOL)" --database $(CHECK_LANE_GRT_DB) \
  --design lzd_lane --rc $(CHECK_RC) --sdc $(ROOT)/constraints/lzd_lane.func.sdc --libs $(KIT_LIBS_SS) $(KIT_SRAM_LIB) \
  --out $(CHECKS_OUT)/global_route_lane
CHECK_GRT_TOP = $(PYTHON) $(CHECKS_DIR)/global_route.py --tool "$(CHECKS_TOOL)" --database $(CHECK_TOP_GRT_DB) \
  --design lzd_top --rc $(CHECK_RC) --sdc $(ROOT)/constraints/lzd_top.func.sdc \
  --libs $(KIT_LIBS_SS) $(CHECK_TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB) --out $(CHECKS_OUT)/global_route_top

check-wire-cap-lane:
	$(CHECK_GRT_LANE) --judge wire_capacitance --extracted $(CHECK_SIGNOFF_LANE)/parasitics/SS.spef

check-wire-cap-top:
	$(CHECK_GRT_TOP) --judge wire_capacitance --extracted $(CHECK_SIGNOFF_TOP)/parasitics/SS.spef

check-endpoints-lane:
	$(CHECK_GRT_LANE) --judge endpoints --signoff-timing $(CHECK_SIGNOFF_LANE)/timing/func/SS/sta.tsv

check-endpoints-top:
	$(CHECK_GRT_TOP) --judge endpoints --signoff-timing $(CHECK_SIGNOFF_TOP)/timing/func/SS/sta.tsv

# Split of the top's endpoint differences by clock, data path and net, for the run records
.PHONY: split-endpoints-top
split-endpoints-top:
	$(CHECK_GRT_TOP) --judge record
	$(PYTHON) $(CHECKS_DIR)/endpoint_split.py --tool "$(CHECKS_TOOL)" --database $(CHECK_TOP_GRT_DB) --rc $(CHECK_RC) \
	  --sdc $(ROOT)/constraints/lzd_top.func.sdc --libs $(KIT_LIBS_SS) $(CHECK_TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB) \
	  --extracted $(CHECK_SIGNOFF_TOP)/parasitics/SS.spef --def $(CHECK_TOP_DEF) \
	  --record $(CHECKS_OUT)/global_route_top/global_route.tsv \
	  --signoff-timing $(CHECK_SIGNOFF_TOP)/timing/func/SS/sta.tsv --out $(CHECKS_OUT)/endpoint_split_top

# Edges and worst paths of the crossings of ctl_clk on sign-off's layout, one corner a session
# Sign-off times with its own copies of some kit libraries, so read its copy wherever it has one.
CHECK_CROSSINGS_SDC ?= $(ROOT)/constraints/lzd_top.func.sdc
CHECK_CROSSINGS_LEFS ?= $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(KIT_SRAM_LEF) $(CHECK_TOP_LANE_LEF)
signoff_copies = $(foreach lib,$(1),$(firstword $(wildcard $(CHECK_SIGNOFF_TOP)/liberty$(lib)) $(lib)))
CHECK_CROSSINGS_LIBS_SS ?= $(call signoff_copies,$(KIT_LIBS_SS)) $(KIT_SRAM_LIB) $(CHECK_TOP_LANE_LIB_SLOW)
CHECK_CROSSINGS_LIBS_FF ?= $(call signoff_copies,$(KIT_LIBS_FF)) $(KIT_SRAM_LIB) $(CHECK_TOP_LANE_LIB_FAST)

.PHONY: clock-crossings-SS clock-crossings-FF
clock-crossings-SS clock-crossings-FF: clock-crossings-%:
	@mkdir -p $(CHECKS_OUT)/clock_crossings
	@log=$(CHECKS_OUT)/clock_crossings/$*.log; \
	echo "clock crossings: $*, log $$log"; \
	CROSS_CORNER=$* CROSS_SDC=$(CHECK_CROSSINGS_SDC) CROSS_LIBS="$(CHECK_CROSSINGS_LIBS_$*)" \
	  CROSS_LEFS="$(CHECK_CROSSINGS_LEFS)" CROSS_DEF=$(CHECK_TOP_DEF) CROSS_SPEF=$(CHECK_SIGNOFF_TOP)/parasitics/$*.spef \
	  CROSS_OUT=$(CHECKS_OUT)/clock_crossings/$*.tsv $(CHECKS_TOOL) $(CHECKS_DIR)/clock_crossings.tcl > $$log 2>&1; \
	status=$$?; \
	grep '^clock crossings:' $$log; \
	warnings=$$(grep -c 'STA-1062' $$log); \
	echo "clock crossings: $*, $$warnings STA-1062 warnings of a generated clock without a path from its master"; \
	if [ $$status != 0 ] || [ $$warnings != 0 ]; then echo "clock crossings: FAIL, $*"; exit 1; fi; \
	echo "clock crossings: PASS, $*"

# Slack lost from each stage to sign-off
CHECK_STAGES ?= place:LZD_PLACE_MARGIN:detailedplace cts:LZD_CTS_MARGIN:cts groute:LZD_GRT_MARGIN:globalroute \
  route:LZD_ROUTE_MARGIN:finish

check-stage-slack-lane:
	$(PYTHON) $(CHECKS_DIR)/stage_slack.py --level lzd_lane --metrics $(CHECK_LANE_METRICS) \
	  --config $(ROOT)/flow/lane/config.mk --stages $(CHECK_STAGES) --signoff-report $(CHECK_SIGNOFF_LANE)/report.json

check-stage-slack-top:
	$(PYTHON) $(CHECKS_DIR)/stage_slack.py --level lzd_top --metrics $(CHECK_TOP_METRICS) \
	  --config $(ROOT)/flow/top/config.mk --stages $(CHECK_STAGES) --signoff-report $(CHECK_SIGNOFF_TOP)/report.json

# Run the checks on the project's bad inputs, each of which must fail
checks-bad-inputs:
	@status=0; \
	$(CHECK_SCAN) --netlist $(ROOT)/tests/cases/checks/scan_skipped_flop.v --top scan_skipped_flop --clocks clk \
	  --out $(CHECKS_OUT)/bad_scan && status=1; \
	$(CHECK_FOUR_STATE) --netlist $(ROOT)/tests/cases/checks/unreset_valid.v --top unreset_valid \
	  --out $(CHECKS_OUT)/bad_four_state && status=1; \
	$(CHECK_SLVT) $(ROOT)/tests/cases/flow/slvt_over.v && status=1; \
	if [ $$status = 0 ]; then echo "bad inputs: every check failed, as it must"; else echo "bad inputs: FAIL, a check passed a bad input"; fi; \
	exit $$status

# Worst slack of the paths into and out of the lane's SRAMs on sign-off's layout, one corner a session
# The SRAM has a typical view only, and these figures show what its derate leaves at each corner.
CHECK_SRAM_LEFS ?= $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(KIT_SRAM_LEF)
CHECK_SRAM_LIBS_SS ?= $(foreach lib,$(KIT_LIBS_SS),$(firstword $(wildcard $(CHECK_SIGNOFF_LANE)/liberty$(lib)) $(lib))) \
  $(KIT_SRAM_LIB)
CHECK_SRAM_LIBS_FF ?= $(foreach lib,$(KIT_LIBS_FF),$(firstword $(wildcard $(CHECK_SIGNOFF_LANE)/liberty$(lib)) $(lib))) \
  $(KIT_SRAM_LIB)

.PHONY: sram-paths sram-paths-SS sram-paths-FF
sram-paths: sram-paths-SS sram-paths-FF

sram-paths-SS sram-paths-FF: sram-paths-%:
	@mkdir -p $(CHECKS_OUT)/sram_paths
	@log=$(CHECKS_OUT)/sram_paths/$*.log; \
	SRAM_CORNER=$* SRAM_SDC=$(ROOT)/constraints/lzd_lane.func.sdc SRAM_LIBS="$(CHECK_SRAM_LIBS_$*)" \
	  SRAM_LEFS="$(CHECK_SRAM_LEFS)" SRAM_DEF=$(CHECK_LANE_DEF) SRAM_SPEF=$(CHECK_SIGNOFF_LANE)/parasitics/$*.spef \
	  SRAM_OUT=$(CHECKS_OUT)/sram_paths/$*.tsv $(CHECKS_TOOL) $(CHECKS_DIR)/sram_paths.tcl > $$log 2>&1 \
	  || { tail -20 $$log; echo "sram paths: FAIL, $*"; exit 1; }; \
	grep '^sram paths:' $$log
