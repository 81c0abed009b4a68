# Kit settings

KIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_VT := LVT RVT SLVT
KIT_CLOCK_VT := LVT
KIT_WEAKEST_DRIVE := 0.5
KIT_SLVT_CAP_PCT := 35
KIT_SRAM_LIB := $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
KIT_SRAM_LEF := $(KIT_PLATFORM)/lef/fakeram_256x128.lef

# Layer RC table, measured on the extraction of both levels (make kit-rc-measure, make kit-rc-table)
KIT_RC_TABLE ?= $(KIT_DIR)/layer_rc_measured.csv

# A level's own layer rows for global routes, which its global route stage and the global-route check take in place
# of the table's (make kit-rc-lane-table); the stages before, the clock tree's among them, keep the table's.
# The rows that both levels share priced the lane's clock trunks on M5 and M6 17 to 34% high and its M2 and M3 wires
# low; M6 is the lane's top routing layer, with nothing above it (record lane-correlation-1).
KIT_LEVEL_RC ?= lzd_lane=$(KIT_DIR)/layer_rc_lane.csv
KIT_LEVEL_RC_FILES = $(foreach entry,$(KIT_LEVEL_RC),$(lastword $(subst =, ,$(entry))))

# Signal and clock wire rows of each level at placement (make kit-placement-rc)
KIT_PLACEMENT_RC ?= $(KIT_DIR)/placement_rc.csv

# Refit the layer RC table to the routed and extracted levels, all together
ifndef KIT_RC_FIT
KIT_RC_FIT := $(KIT_DIR)/fit_layer_rc.py
KIT_RC_LEVELS ?= lzd_lane lzd_top
KIT_RC_DB_lzd_lane ?= $(BUILD)/lane/orfs/results/asap7/lzd_lane/base/5_1_grt.odb
KIT_RC_DB_lzd_top ?= $(BUILD)/top/orfs/results/asap7/lzd_top/base/5_1_grt.odb
KIT_RC_LIBS_lzd_lane ?= $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
KIT_RC_LIBS_lzd_top ?= $(KIT_LIBS_SS) $(BUILD)/lane/views/lzd_lane.slow.lib $(KIT_SRAM_LIB)
KIT_RC_SAMPLES ?= $(BUILD)/kit/rc_samples
KIT_RC_OUT ?= $(KIT_DIR)/layer_rc_fitted.csv
KIT_RC_THREADS ?= 4
$(foreach level,$(KIT_RC_LEVELS),$(eval KIT_RC_SIGNOFF_$(level) ?= $(BUILD)/signoff/$(level)))
$(foreach level,$(KIT_RC_LEVELS),$(eval KIT_RC_SDC_$(level) ?= $(KIT_DIR)/../constraints/$(level).func.sdc))
KIT_RC_SPEFS = $(foreach level,$(KIT_RC_LEVELS),$(KIT_RC_SIGNOFF_$(level))/parasitics/SS.spef)

# kit_rc_session(level, step)
kit_rc_session = SAMPLES_DB=$(KIT_RC_DB_$(1)) SAMPLES_SDC=$(KIT_RC_SDC_$(1)) SAMPLES_LIBS="$(KIT_RC_LIBS_$(1))" \
  SAMPLES_RC=$(KIT_PLATFORM)/setRC.tcl SAMPLES_LAYERS="M1 M2 M3 M4 M5 M6 M7" SAMPLES_OUT=$(KIT_RC_SAMPLES)/$(1) SAMPLES_STEP=$(2) \
  $(PLACE_ROUTE) -exit -threads $(KIT_RC_THREADS) $(KIT_DIR)/layer_rc_samples.tcl > $(KIT_RC_SAMPLES)/$(1)/$(2).log 2>&1 \
  || { tail -20 $(KIT_RC_SAMPLES)/$(1)/$(2).log; exit 1; }; grep "rc samples" $(KIT_RC_SAMPLES)/$(1)/$(2).log;
KIT_RC_PYTHON = $(PYTHON) $(KIT_RC_FIT) --platform $(KIT_PLATFORM) --level $(KIT_RC_LEVELS) \
  --samples $(addprefix $(KIT_RC_SAMPLES)/,$(KIT_RC_LEVELS)) --extracted $(KIT_RC_SPEFS)

# Restore the default goal after this rule, or every makefile that includes this file would default to kit-rc-fit.
KIT_GOAL := $(.DEFAULT_GOAL)

.PHONY: kit-rc-fit
kit-rc-fit:
	@for level in $(KIT_RC_LEVELS); do \
	  case " $(foreach level,$(KIT_RC_LEVELS),$(level)=$(KIT_RC_RUN_$(level))) " in \
	    *" $$level= "*) echo "kit-rc-fit: name the run of $$level in KIT_RC_RUN_$$level"; exit 1;; \
	  esac; \
	done
	@for input in $(foreach level,$(KIT_RC_LEVELS),$(KIT_RC_DB_$(level)) $(KIT_RC_LIBS_$(level))) $(KIT_RC_SPEFS); do \
	  test -f $$input || { echo "kit-rc-fit: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(addprefix $(KIT_RC_SAMPLES)/,$(KIT_RC_LEVELS))
	@$(foreach level,$(KIT_RC_LEVELS),$(call kit_rc_session,$(level),lengths))
	$(KIT_RC_PYTHON) --step capacitance
	@$(foreach level,$(KIT_RC_LEVELS),$(call kit_rc_session,$(level),delays))
	$(KIT_RC_PYTHON) --step table --run $(foreach level,$(KIT_RC_LEVELS),$(KIT_RC_RUN_$(level))) \
	  --record $(KIT_RC_SAMPLES)/samples.csv --out $(KIT_RC_OUT)

# Measure each layer's R and C per micron on the routed and extracted levels, and the global route's length and vias
KIT_RC_MEASURE_LEVELS ?= lzd_lane lzd_top
KIT_RC_MEASURE_OUT ?= $(BUILD)/kit/rc_measure
KIT_RC_MEASURE_RC ?= $(BUILD)/kit/asap7/setRC.tcl
KIT_RC_MEASURE_RUN ?=
KIT_RC_MEASURE_NETS ?= net13129
KIT_RC_MEASURE_LEFS = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_SRAM_LEF)
KIT_RC_MEASURE_LEFS_lzd_lane ?= $(KIT_RC_MEASURE_LEFS)
KIT_RC_MEASURE_LEFS_lzd_top ?= $(KIT_RC_MEASURE_LEFS) $(BUILD)/lane/views/lzd_lane.lef
kit_rc_comma := ,
kit_rc_list = $(subst $(eval) ,$(kit_rc_comma),$(strip $(1)))

.PHONY: kit-rc-measure
kit-rc-measure:
	mkdir -p $(KIT_RC_MEASURE_OUT)
	$(PYTHON) $(KIT_DIR)/measure_layer_rc.py --tool "$(PLACE_ROUTE) -exit -threads $(KIT_RC_THREADS)" \
	  --level $(KIT_RC_MEASURE_LEVELS) --rc $(KIT_RC_MEASURE_RC) --rules $(KIT_PLATFORM)/rcx_patterns.rules \
	  --routed-def $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(KIT_RC_SIGNOFF_$(level))/layout/final.def) \
	  --lefs $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(call kit_rc_list,$(KIT_RC_MEASURE_LEFS_$(level)))) \
	  --extracted $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(KIT_RC_SIGNOFF_$(level))/parasitics/SS.spef) \
	  --extraction-script $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(KIT_RC_SIGNOFF_$(level))/parasitics/SS.tcl) \
	  --grt-db $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(KIT_RC_DB_$(level))) \
	  --sdc $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(KIT_RC_SDC_$(level))) \
	  --libs $(foreach level,$(KIT_RC_MEASURE_LEVELS),$(call kit_rc_list,$(KIT_RC_LIBS_$(level)))) \
	  $(if $(KIT_RC_MEASURE_RUN),--run $(KIT_RC_MEASURE_RUN)) --net $(KIT_RC_MEASURE_NETS) --out $(KIT_RC_MEASURE_OUT)

# Signal and clock wire rows of each level at placement, from the layer split of its routed nets
KIT_PLACEMENT_RC_BUILD ?= $(BUILD)
KIT_PLACEMENT_RC_RUN ?=
# The lane keeps the table's rows: its critical paths run on short M2 and M3 nets, which the platform's signal row
# prices as the extraction does, and its own long-net row cost 42 ps of setup at global route (record placement-rc-1)
KIT_PLACEMENT_RC_LEVELS ?= lzd_top
KIT_PLACEMENT_RC_DB_lzd_lane ?= $(KIT_PLACEMENT_RC_BUILD)/lane/orfs/results/asap7/lzd_lane/base/6_final.odb
KIT_PLACEMENT_RC_DB_lzd_top ?= $(KIT_PLACEMENT_RC_BUILD)/top/orfs/results/asap7/lzd_top/base/6_final.odb
KIT_PLACEMENT_RC_WORK ?= $(BUILD)/kit/placement_rc

.PHONY: kit-placement-rc
kit-placement-rc:
	@test -n "$(KIT_PLACEMENT_RC_RUN)" || { echo "kit-placement-rc: name the run of the databases in KIT_PLACEMENT_RC_RUN"; exit 1; }
	$(PYTHON) $(KIT_DIR)/placement_rc.py --tool "$(PLACE_ROUTE) -exit -threads 2" --level $(KIT_PLACEMENT_RC_LEVELS) \
	  --database $(foreach level,$(KIT_PLACEMENT_RC_LEVELS),$(KIT_PLACEMENT_RC_DB_$(level))) \
	  --table $(KIT_RC_TABLE) --run $(KIT_PLACEMENT_RC_RUN) --work $(KIT_PLACEMENT_RC_WORK) --out $(KIT_PLACEMENT_RC)

# Write the layer RC table from the measurement, with the fitted table's M1, signal and clock rows
.PHONY: kit-rc-table
kit-rc-table:
	$(PYTHON) $(KIT_DIR)/measured_table.py --measured $(KIT_RC_MEASURE_OUT)/layer_rc_measured.csv \
	  --base $(KIT_DIR)/layer_rc_fitted.csv --run $(KIT_RC_MEASURE_RUN) --out $(KIT_DIR)/layer_rc_measured.csv

# The lane's own layer rows, from make kit-rc-measure KIT_RC_MEASURE_LEVELS=lzd_lane: C fitted to the extraction on
# the lengths that global route prices, R per micron of routed wire
.PHONY: kit-rc-lane-table
kit-rc-lane-table:
	$(PYTHON) $(KIT_DIR)/measured_table.py --measured $(KIT_RC_MEASURE_OUT)/layer_rc_measured.csv \
	  --base $(KIT_DIR)/layer_rc_measured.csv --fit priced --run $(KIT_RC_MEASURE_RUN) --target kit-rc-lane-table \
	  --out $(KIT_DIR)/layer_rc_lane.csv

.DEFAULT_GOAL := $(KIT_GOAL)
endif
