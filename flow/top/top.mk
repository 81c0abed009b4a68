# Top layout flow

TOP_FLOW := $(ROOT)/flow/top
TOP := $(BUILD)/top
TOP_NAME := lzd_top
TOP_THREADS := 8
TOP_RTL ?= $(RTL_DIR)/lzd_pkg.sv $(RTL_DIR)/lzd_top.sv
TOP_BLACKBOXES ?= lzd_lane
TOP_SDC := $(ROOT)/constraints/lzd_top.func.sdc
TOP_MODES := func shift

# Top synthesis, with the lanes as black boxes
TOP_NETLIST ?= $(TOP)/synth/$(TOP_NAME).v

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP)/synth/sources.sha256: $(wildcard $(RTL_DIR)/*.sv) stamp-always
	$(content_stamp)

$(TOP)/synth/$(TOP_NAME).v: $(TOP)/synth/sources.sha256 $(TOP_SDC) $(KIT)/cells.mk $(TOOLS_DIR)/synth.tcl \
  $(TOP_FLOW)/lane_names.py
	mkdir -p $(TOP)/synth
	$(call synthesize,$(TOP_NAME),$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,$(TOP_BLACKBOXES),$(TOP_THREADS))
	$(PYTHON) $(TOP_FLOW)/lane_names.py $@ || { rm -f $@; exit 1; }
	$(PYTHON) $(ROOT)/flow/cell_count.py $@ --estimate 54000 --planned 54000 || { rm -f $@; exit 1; }
	$(PYTHON) $(ROOT)/kit/slvt_share.py $@ --cap $(KIT_SLVT_CAP_PCT) || { rm -f $@; exit 1; }

# Lane views for the top, from the routed lane
TOP_LANE_LEF ?= $(LANE_VIEWS)/lzd_lane.lef
TOP_LANE_LIB_SLOW ?= $(LANE_VIEWS)/lzd_lane.slow.lib
TOP_LANE_LIB_TYPICAL ?= $(LANE_VIEWS)/lzd_lane.typical.lib
TOP_LANE_LIB_FAST ?= $(LANE_VIEWS)/lzd_lane.fast.lib
TOP_LANE_GDS ?= $(LANE_FINAL)/lzd_lane.gds

.PHONY: top-lane-views
top-lane-views: $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_TYPICAL) $(TOP_LANE_LIB_FAST) $(TOP_LANE_GDS)

# Top floorplan
TOP_FLOORPLAN_DIR := $(TOP)/floorplan
TOP_FLOORPLAN_ARGS ?=
TOP_CELL_LEFS := $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_RESULTS := $(TOP)/orfs/results/asap7/$(TOP_NAME)/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP)/orfs LZD_ROOT=$(ROOT) LZD_BUILD=$(BUILD) PLATFORM_DIR=$(KIT)/asap7 \
  OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(KIT_DONT_USE)" \
  TOP_NETLIST=$(TOP_NETLIST) TOP_FLOORPLAN_DIR=$(TOP_FLOORPLAN_DIR) TOP_LANE_LEF=$(TOP_LANE_LEF) \
  TOP_LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) TOP_LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) TOP_LANE_GDS=$(TOP_LANE_GDS) \
  TOP_TOOL_SETTINGS=$(PLACE_ROUTE_TOP_SETTINGS) TOP_TOOL_NET_LAYERS=$(PLACE_ROUTE_NET_LAYERS) \
  TOP_TOOL_CTS_FLAGS="$(PLACE_ROUTE_CTS_FLAGS)" TOP_TOOL_ECO_HOLD_FLAGS="$(PLACE_ROUTE_ECO_HOLD_FLAGS)"
TOP_FLOORPLAN_CHECK = $(PYTHON) $(TOP_FLOW)/check_top_floorplan.py --floorplan $(TOP_FLOORPLAN_DIR)/floorplan.json \
  --lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF)

$(TOP_FLOORPLAN_DIR)/floorplan.json: $(TOP_FLOW)/floorplan.py $(TOP_NETLIST) $(TOP_LANE_LEF)
	$(PYTHON) $< --netlist $(TOP_NETLIST) --lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF) $(TOP_FLOORPLAN_ARGS) --out $(TOP_FLOORPLAN_DIR)

.PHONY: top-floorplan
top-floorplan: $(TOP)/floorplan/checked

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOORPLAN_DIR)/floorplan.json $(KIT)/asap7/setRC.tcl $(TOP_LANE_LIB_SLOW) \
  $(TOP_LANE_LIB_FAST) $(TOP_FLOW)/config.mk $(TOP_FLOW)/grid.mk $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/tapcell.tcl \
  $(TOP_FLOW)/floorplan.tcl $(ROOT)/flow/scan/swap.tcl $(ROOT)/flow/hooks/scan_free.tcl $(PLACE_ROUTE_TOP_SETTINGS)
	$(TOP_ORFS) synth
	$(TOP_ORFS) do-floorplan

$(TOP)/floorplan/$(TOP_NAME).def: $(TOP_RESULTS)/2_floorplan.odb $(ROOT)/flow/export.tcl
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP)/floorplan/$(TOP_NAME).v \
	  $(PLACE_ROUTE) -exit -threads $(TOP_THREADS) $(ROOT)/flow/export.tcl > $(TOP)/floorplan/export.log 2>&1

$(TOP)/floorplan/checked: $(TOP)/floorplan/$(TOP_NAME).def $(TOP_FLOW)/check_top_floorplan.py $(TOP_FLOW)/bumps.py $(TOP_FLOW)/image.tcl
	$(TOP_FLOORPLAN_CHECK) --def $<
	$(PYTHON) $(TOP_FLOW)/bumps.py --def $< --floorplan $(TOP_FLOORPLAN_DIR)/floorplan.json --grid $(TOP_FLOW)/grid.mk \
	  --out $(TOP_FLOORPLAN_DIR)/power_sources.toml
	IMAGE_DEF=$< IMAGE_LEFS="$(KIT)/asap7/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF)" \
	IMAGE_OUT=$(TOP)/floorplan QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP)/floorplan/image.log 2>&1
	touch $@

# Top placement
TOP_PLACED := $(TOP)/place

.PHONY: top-place
top-place: $(TOP_PLACED)/checked

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP)/floorplan/checked $(TOP_FLOW)/scan_chain.tcl $(TOP_FLOW)/place_repair.tcl \
  $(TOP_FLOW)/regions.tcl $(ROOT)/flow/hooks/place_repair.tcl
	$(TOP_ORFS) do-place

$(TOP_PLACED)/$(TOP_NAME).def: $(TOP_RESULTS)/3_place.odb $(ROOT)/flow/export.tcl
	mkdir -p $(TOP_PLACED)
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP_PLACED)/$(TOP_NAME).v \
	  $(PLACE_ROUTE) -exit -threads $(TOP_THREADS) $(ROOT)/flow/export.tcl > $(TOP_PLACED)/export.log 2>&1

$(TOP_PLACED)/checked: $(TOP_RESULTS)/3_place.odb $(TOP_PLACED)/$(TOP_NAME).def $(TOP_FLOW)/report_place.tcl \
  $(TOP_FLOW)/check_top_floorplan.py
	$(TOP_FLOORPLAN_CHECK) --def $(TOP_PLACED)/$(TOP_NAME).def --placed
	for mode in $(TOP_MODES); do \
	  REPORT_LIBS="$(KIT_LIBS_SS) $(TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB)" REPORT_DB=$< \
	  REPORT_SDC=$(ROOT)/constraints/$(TOP_NAME).$$mode.sdc REPORT_RC=$(KIT)/asap7/setRC.tcl DESIGN_NAME=$(TOP_NAME) \
	    $(PLACE_ROUTE) -exit -threads $(TOP_THREADS) $(TOP_FLOW)/report_place.tcl > $(TOP_PLACED)/report_$$mode.log 2>&1 \
	    || { grep "report place" $(TOP_PLACED)/report_$$mode.log; exit 1; }; \
	  grep "report place" $(TOP_PLACED)/report_$$mode.log; \
	done
	IMAGE_DEF=$(TOP_PLACED)/$(TOP_NAME).def IMAGE_LEFS="$(KIT)/asap7/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF)" \
	IMAGE_OUT=$(TOP_PLACED) QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_PLACED)/image.log 2>&1
	touch $@

# Top global route trial, on the placed database before the clock tree
.PHONY: top-groute
top-groute: $(TOP)/groute/routed

$(TOP)/groute/routed: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/global_route.tcl
	mkdir -p $(TOP)/groute
	ROUTE_LIBS="$(KIT_LIBS_SS) $(TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB)" ROUTE_DB=$< ROUTE_SDC=$(TOP_SDC) \
	ROUTE_RC=$(KIT)/asap7/setRC.tcl ROUTE_OUT=$(TOP)/groute \
	  $(PLACE_ROUTE) -exit -threads $(TOP_THREADS) $(TOP_FLOW)/global_route.tcl > $(TOP)/groute/route.log 2>&1 \
	  || { tail -20 $(TOP)/groute/route.log; exit 1; }
	grep -E "overflow|global route:" $(TOP)/groute/route.log | tail -5
	touch $@

# Top clock tree
.PHONY: top-cts
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_PLACED)/checked $(TOP_FLOW)/cts_prepare.tcl \
  $(TOP_FLOW)/cts_repair.tcl $(ROOT)/flow/scan/order.tcl $(TOP_FLOW)/port_budgets.tcl $(TOP_FLOW)/clock_arrival.tcl \
  $(TOP_FLOW)/lane_clocks.tcl $(TOP_FLOW)/regions.tcl $(ROOT)/flow/hooks/scan_free.tcl \
  $(TOP_SDC)
	$(TOP_ORFS) do-cts

# Top global route, judged before the detailed route
.PHONY: top-grt
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/grt_prepare.tcl $(TOP_FLOW)/net_layers.tcl $(ROOT)/flow/net_layers.tcl $(TOP_FLOW)/regions.tcl \
  $(TOP_FLOW)/port_budgets.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_FLOW)/lane_clocks.tcl $(ROOT)/flow/hooks/grt_prepare.tcl \
  $(PLACE_ROUTE_NET_LAYERS)
	$(TOP_ORFS) do-grt

# Top detailed route and fill
.PHONY: top-route
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/route_prepare.tcl $(TOP_FLOW)/net_layers.tcl $(ROOT)/flow/net_layers.tcl \
  $(PLACE_ROUTE_NET_LAYERS)
	$(TOP_ORFS) do-route

# Top final layout, netlist and GDS with the eight lanes merged in
TOP_FINAL := $(TOP)/final
TOP_FINAL_FILES := $(addprefix $(TOP_FINAL)/$(TOP_NAME),.def .v .gds)

.PHONY: top-final
top-final: $(TOP_FINAL_FILES) $(TOP_FINAL)/$(TOP_NAME).png

# Top ECO on the routed database, timed on sign-off's extraction of the final top
TOP_ECO ?= 0
TOP_ECO_SIGNOFF ?= $(BUILD)/signoff/lzd_top

.PHONY: top-eco
top-eco: $(TOP_RESULTS)/5_4_eco.odb

top_eco_round = @test -f $(TOP_ECO_SIGNOFF)/parasitics/SS.spef || { echo "top eco: no extraction in $(TOP_ECO_SIGNOFF)/parasitics"; exit 1; }; \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco LZD_ECO_FROM=$(1) \
	  LZD_ECO_PARASITICS="slow $(TOP_ECO_SIGNOFF)/parasitics/SS.spef fast $(TOP_ECO_SIGNOFF)/parasitics/FF.spef" \
	  && grep -E "^eco:|Number of violations" $(TOP)/orfs/logs/asap7/$(TOP_NAME)/base/5_4_eco.log | tail -2

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/port_budgets.tcl $(TOP_FLOW)/regions.tcl
	$(call top_eco_round,5_route)

# A further round of the ECO on the last round's database, timed on sign-off's extraction of the layout that it gave
.PHONY: top-eco-again
top-eco-again:
	$(call top_eco_round,5_4_eco)

# The final step starts from the ECO's database when TOP_ECO is 1
ifeq ($(TOP_ECO),1)
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_4_eco.odb $(TOP_FLOW)/final_prepare.tcl
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) do-6_final.sdc do-6_report
else
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/final_prepare.tcl
	$(TOP_ORFS) do-finish
endif

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_LANE_GDS)
	$(TOP_ORFS) do-gds

$(TOP_FINAL_FILES) &: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/$(TOP_NAME).def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/$(TOP_NAME).v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/$(TOP_NAME).gds

$(TOP_FINAL)/$(TOP_NAME).png: $(TOP_FINAL)/$(TOP_NAME).def $(ROOT)/flow/picture.tcl
	PICTURE_LEFS="$(KIT)/asap7/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF)" PICTURE_DEF=$< \
	PICTURE_RESOLUTION=1.0 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 2 $(ROOT)/flow/picture.tcl > $(TOP_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/picture.log; exit 1; }

# Top's own power and area beside the lanes', from the stage databases and sign-off's power of each instance
# The target reads finished results only and has no prerequisites, so it never rebuilds the layout or sign-off.
# For results in a build that must stay untouched, set BUILD to a folder of your own and the two paths to that build,
# because make remakes the kit's cell list that flow.mk includes from BUILD.
TOP_POWER_RESULTS ?= $(TOP_RESULTS)
TOP_POWER_SIGNOFF ?= $(BUILD)/signoff/lzd_top
TOP_POWER_OUT ?= $(TOP)/power

.PHONY: top-power
top-power:
	mkdir -p $(TOP_POWER_OUT)
	TOP_POWER_SYNTH=$(TOP_POWER_RESULTS)/1_synth.odb TOP_POWER_FINAL=$(TOP_POWER_RESULTS)/6_final.odb \
	TOP_POWER_TABLE=$(TOP_POWER_SIGNOFF)/power/instances.tsv TOP_POWER_REPORT=$(TOP_POWER_SIGNOFF)/report.json \
	  $(PLACE_ROUTE) -exit -threads 2 $(ROOT)/flow/top_power.tcl > $(TOP_POWER_OUT)/top_power.log 2>&1 \
	  || { grep -E "^top power|Error" $(TOP_POWER_OUT)/top_power.log | tail -5; exit 1; }
	grep "^top power" $(TOP_POWER_OUT)/top_power.log
