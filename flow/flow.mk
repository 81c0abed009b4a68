# Layout flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
BUILD ?= $(ROOT)/build
RTL_DIR := $(ROOT)/rtl
FLOW_THREADS := 8
PYTHON := python3

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: it names the flow folder of OpenROAD-flow-scripts)
endif

include $(ROOT)/kit/kit.mk
include $(ROOT)/tools/tools.mk

# Kit
KIT := $(BUILD)/kit
KIT_RC_TABLE ?= $(KIT)/layer_rc.csv

$(KIT)/cells.mk: $(ROOT)/kit/cells.py $(ROOT)/kit/kit.mk
	$(PYTHON) $< --platform $(KIT_PLATFORM) --vt $(KIT_VT) --clock-vt $(KIT_CLOCK_VT) \
	  --weakest $(KIT_WEAKEST_DRIVE) --out $(KIT)

$(KIT)/layer_rc.csv: $(ROOT)/kit/layer_rc.py $(ROOT)/kit/kit.mk
	$(PYTHON) $< --platform $(KIT_PLATFORM) --out $@

$(KIT)/asap7/setRC.tcl: $(ROOT)/kit/platform.py $(KIT_RC_TABLE) $(KIT_PLACEMENT_RC) $(KIT_LEVEL_RC_FILES)
	$(PYTHON) $< --platform $(KIT_PLATFORM) --table $(KIT_RC_TABLE) --placement $(KIT_PLACEMENT_RC) \
	  --level-table $(KIT_LEVEL_RC) --out $(KIT)/asap7

-include $(KIT)/cells.mk

.PHONY: kit
kit: $(KIT)/cells.mk $(KIT)/asap7/setRC.tcl

# Lane synthesis
LANE := $(BUILD)/lane
LANE_TOP := lzd_lane
LANE_RTL ?= $(RTL_DIR)/lzd_pkg.sv $(RTL_DIR)/lzd_lane.sv
LANE_SDC := $(ROOT)/constraints/lzd_lane.func.sdc
LANE_NETLIST := $(LANE)/synth/$(LANE_TOP).v

.PHONY: lane-synth
lane-synth: $(LANE_NETLIST)

# Content stamps of the sources, so that a stage is redone when their content changes and not when a checkout
# or an edit elsewhere touches their dates. The stamp is rewritten only when a checksum differs.
.PHONY: stamp-always
define content_stamp
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(filter-out stamp-always,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# The lane's synthesis reads every unit but the top's own
TOP_ONLY_RTL := lzd_top lzd_chunk_parser lzd_order_arbiter lzd_xbar lzd_drain lzd_csr
LANE_SOURCES := $(filter-out $(foreach unit,$(TOP_ONLY_RTL),$(RTL_DIR)/$(unit).sv),$(wildcard $(RTL_DIR)/*.sv))

$(LANE)/synth/sources.sha256: $(LANE_SOURCES) stamp-always
	$(content_stamp)

$(LANE_NETLIST): $(LANE)/synth/sources.sha256 $(LANE_SDC) $(KIT)/cells.mk $(TOOLS_DIR)/synth.tcl
	mkdir -p $(LANE)/synth
	$(call synthesize,$(LANE_TOP),$(LANE_RTL),$(LANE_SDC),$(LANE)/synth,,$(FLOW_THREADS))
	$(PYTHON) $(FLOW_DIR)/cell_count.py $@ --estimate 26000 --planned 52000
	$(PYTHON) $(ROOT)/kit/slvt_share.py $@ --cap $(KIT_SLVT_CAP_PCT)

# Lane floorplan
LANE_FLOORPLAN := $(LANE)/floorplan
LANE_LEFS := $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_SRAM_LEF)
LANE_SRAM_NAMES ?= --probability '*u_table*' --history '*u_bank*'
LANE_RESULTS := $(LANE)/orfs/results/asap7/$(LANE_TOP)/base
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/lane/config.mk \
  WORK_HOME=$(LANE)/orfs LZD_ROOT=$(ROOT) LZD_BUILD=$(BUILD) LZD_LANE=$(LANE) PLATFORM_DIR=$(KIT)/asap7 \
  OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(KIT_DONT_USE)" \
  LANE_TOOL_NET_LAYERS=$(PLACE_ROUTE_NET_LAYERS)

# Keep the die outline of the RTL freeze, 166.374 by 147.96 um, less the 1.08 um margin on each side, since the
# synthesized area moves with every change of the RTL or the constraints.
LANE_CORE ?= 164.214 145.8

$(LANE_FLOORPLAN)/floorplan.json: $(FLOW_DIR)/lane/floorplan.py $(FLOW_DIR)/lane/grid.mk $(LANE_NETLIST)
	$(PYTHON) $< --netlist $(LANE_NETLIST) --lef $(LANE_LEFS) --grid $(FLOW_DIR)/lane/grid.mk \
	  $(LANE_SRAM_NAMES) --core $(LANE_CORE) --out $(LANE_FLOORPLAN)

.PHONY: lane-floorplan
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_FLOORPLAN)/floorplan.json $(KIT)/asap7/setRC.tcl \
  $(FLOW_DIR)/lane/config.mk $(FLOW_DIR)/lane/pdn.tcl $(FLOW_DIR)/lane/tapcell.tcl \
  $(FLOW_DIR)/scan/swap.tcl $(FLOW_DIR)/hooks/scan_free.tcl
	$(LANE_ORFS) synth
	$(LANE_ORFS) do-floorplan

# Lane placement
LANE_PLACED := $(LANE)/place
LANE_MODES := func shift
LANE_CHECK_LIBS = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)

.PHONY: lane-place
lane-place: $(LANE_PLACED)/checked

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(FLOW_DIR)/scan/stitch.tcl $(FLOW_DIR)/hooks/place_repair.tcl
	$(LANE_ORFS) do-place

$(LANE_PLACED)/$(LANE_TOP).def: $(LANE_RESULTS)/3_place.odb $(FLOW_DIR)/export.tcl
	mkdir -p $(LANE_PLACED)
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(LANE_PLACED)/$(LANE_TOP).v \
	  $(PLACE_ROUTE) -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/export.tcl > $(LANE_PLACED)/export.log 2>&1

$(LANE_PLACED)/checked: $(LANE_RESULTS)/3_place.odb $(LANE_PLACED)/$(LANE_TOP).def $(FLOW_DIR)/check_place.tcl \
  $(FLOW_DIR)/check_floorplan.py
	@for mode in $(LANE_MODES); do \
	  CHECK_LIBS="$(LANE_CHECK_LIBS)" CHECK_DB=$< CHECK_SDC=$(ROOT)/constraints/$(LANE_TOP).$$mode.sdc \
	  CHECK_RC=$(KIT)/asap7/setRC.tcl DESIGN_NAME=$(LANE_TOP) $(PLACE_ROUTE) -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/check_place.tcl \
	    > $(LANE_PLACED)/check_$$mode.log 2>&1 || { grep "check place" $(LANE_PLACED)/check_$$mode.log; exit 1; }; \
	  grep "check place" $(LANE_PLACED)/check_$$mode.log; \
	done
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(LANE_PLACED)/$(LANE_TOP).def \
	  --floorplan $(LANE_FLOORPLAN)/floorplan.json --config $(FLOW_DIR)/lane/config.mk \
	  --lef $(LANE_LEFS)
	$(PYTHON) $(ROOT)/kit/slvt_share.py $(LANE_PLACED)/$(LANE_TOP).def --cap $(KIT_SLVT_CAP_PCT)
	touch $@

# Lane clock tree
LANE_HOOKS := $(FLOW_DIR)/hooks

.PHONY: lane-cts
lane-cts: $(LANE_RESULTS)/4_cts.odb

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_HOOKS)/cts_prepare.tcl $(LANE_HOOKS)/cts_repair.tcl \
  $(LANE_HOOKS)/scan_free.tcl $(LANE_HOOKS)/port_nets.tcl $(FLOW_DIR)/scan/order.tcl $(LANE_SDC)
	$(LANE_ORFS) do-cts

# Lane global route
.PHONY: lane-grt
lane-grt: $(LANE_RESULTS)/5_1_grt.odb

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_HOOKS)/grt_prepare.tcl $(FLOW_DIR)/lane/grt_prepare.tcl \
  $(LANE_HOOKS)/port_nets.tcl $(FLOW_DIR)/net_layers.tcl $(PLACE_ROUTE_NET_LAYERS)
	$(LANE_ORFS) do-grt

# Lane detailed route and fill
.PHONY: lane-route
lane-route: $(LANE_RESULTS)/5_route.odb

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(FLOW_DIR)/lane/route_prepare.tcl $(FLOW_DIR)/net_layers.tcl
	$(LANE_ORFS) do-route

# Lane final layout, netlist and GDS
LANE_FINAL := $(LANE)/final
LANE_FINAL_FILES := $(addprefix $(LANE_FINAL)/$(LANE_TOP),.def .v .gds)
LANE_TECH_LEF := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: lane-final
lane-final: $(LANE_FINAL_FILES) $(LANE_FINAL)/$(LANE_TOP).png

$(LANE_RESULTS)/6_final.def: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def
	$(LANE_ORFS) do-gds

$(LANE_FINAL_FILES) &: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/$(LANE_TOP).def
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/$(LANE_TOP).v
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/$(LANE_TOP).gds

$(LANE_FINAL)/$(LANE_TOP).png: $(LANE_FINAL)/$(LANE_TOP).def $(FLOW_DIR)/picture.tcl
	PICTURE_LEFS="$(LANE_TECH_LEF) $(LANE_LEFS)" PICTURE_DEF=$< PICTURE_RESOLUTION=0.4 PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 2 $(FLOW_DIR)/picture.tcl > $(LANE_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(LANE_FINAL)/picture.log; exit 1; }

# Lane views for the top, one corner a session
LANE_VIEWS := $(LANE)/views
LANE_VIEW_CORNERS := slow typical fast
LANE_VIEW_LIBS_slow = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
LANE_VIEW_LIBS_typical = $(KIT_LIBS_TT) $(KIT_SRAM_LIB)
LANE_VIEW_LIBS_fast = $(KIT_LIBS_FF) $(KIT_SRAM_LIB)

.PHONY: lane-views
lane-views: $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/$(LANE_TOP).$(corner).lib) $(LANE_VIEWS)/$(LANE_TOP).lef

# The views' SDC drops set_driving_cell, which the timing model would otherwise count into every arc
$(LANE_VIEWS)/$(LANE_TOP).views.sdc: $(LANE_SDC)
	mkdir -p $(LANE_VIEWS)
	grep -v "^set_driving_cell" $< > $@

# The slow session writes the abstract too
$(LANE_VIEWS)/$(LANE_TOP).lef: $(LANE_VIEWS)/$(LANE_TOP).slow.lib
	@test -f $@ || { echo "lane views: $@ is missing, remove $< to write both again"; exit 1; }

$(LANE_VIEWS)/$(LANE_TOP).%.lib: $(LANE_RESULTS)/6_final.def $(LANE_VIEWS)/$(LANE_TOP).views.sdc $(FLOW_DIR)/lane/views.tcl \
  $(LANE_HOOKS)/scan_free.tcl
	VIEWS_DB=$(LANE_RESULTS)/6_final.odb VIEWS_SDC=$(LANE_VIEWS)/$(LANE_TOP).views.sdc VIEWS_CORNER=$* \
	VIEWS_LIBS="$(LANE_VIEW_LIBS_$*)" VIEWS_SCAN_FREE=$(LANE_HOOKS)/scan_free.tcl \
	VIEWS_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules VIEWS_OUT=$(LANE_VIEWS) \
	  $(PLACE_ROUTE) -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/lane/views.tcl > $(LANE_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(LANE_VIEWS)/$*.log; exit 1; }
	grep "lane views" $(LANE_VIEWS)/$*.log

# Lane equivalence
.PHONY: lane-equivalence
lane-equivalence: $(LANE)/equivalence/passed

$(LANE)/equivalence/passed: $(LANE_PLACED)/$(LANE_TOP).def $(LANE)/synth/sources.sha256
	$(call equivalence,$(LANE_TOP),$(LANE_RTL),$(LANE_PLACED)/$(LANE_TOP).v,$(LANE)/equivalence,$(LANE)/synth/stages)
	touch $@

# Floorplan and scan targets, for CI
.PHONY: ci-floorplan-check
ci-floorplan-check: lane-place
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(LANE_PLACED)/$(LANE_TOP).def \
	  --floorplan $(LANE_FLOORPLAN)/floorplan.json --config $(FLOW_DIR)/lane/config.mk \
	  --lef $(LANE_LEFS)

# Views of the placed lane, one corner a session, so that CI can build the top's floorplan without a routed lane.
# They hold the lane's outline and pins as routed, and timing on estimated wires, which no check of the top reads.
LANE_PLACED_VIEWS := $(LANE)/placed_views

$(LANE_PLACED_VIEWS)/$(LANE_TOP).lef: $(LANE_PLACED_VIEWS)/$(LANE_TOP).slow.lib
	@test -f $@ || { echo "placed lane views: $@ is missing, remove $< to write both again"; exit 1; }

$(LANE_PLACED_VIEWS)/$(LANE_TOP).%.lib: $(LANE_RESULTS)/3_place.odb $(LANE_VIEWS)/$(LANE_TOP).views.sdc $(FLOW_DIR)/lane/placed_views.tcl
	mkdir -p $(LANE_PLACED_VIEWS)
	VIEWS_DB=$< VIEWS_SDC=$(LANE_VIEWS)/$(LANE_TOP).views.sdc VIEWS_CORNER=$* VIEWS_LIBS="$(LANE_VIEW_LIBS_$*)" \
	VIEWS_RC=$(KIT)/asap7/setRC.tcl DESIGN_NAME=$(LANE_TOP) VIEWS_OUT=$(LANE_PLACED_VIEWS) \
	  $(PLACE_ROUTE) -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/lane/placed_views.tcl > $(LANE_PLACED_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(LANE_PLACED_VIEWS)/$*.log; exit 1; }
	grep "placed lane views" $(LANE_PLACED_VIEWS)/$*.log
