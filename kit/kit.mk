# Kit settings

KIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_VT := LVT RVT SLVT
KIT_CLOCK_VT := LVT
KIT_WEAKEST_DRIVE := 0.5
KIT_SLVT_CAP_PCT := 35
KIT_SRAM_LIB := $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
KIT_SRAM_LEF := $(KIT_PLATFORM)/lef/fakeram_256x128.lef

# Layer RC table, fitted to the lane's extraction
KIT_RC_TABLE ?= $(KIT_DIR)/layer_rc_fitted.csv

# Refit the layer RC table to a routed and extracted level
ifndef KIT_RC_FIT
KIT_RC_FIT := $(KIT_DIR)/fit_layer_rc.py
KIT_RC_LEVEL ?= lzd_lane
KIT_RC_SIGNOFF ?= $(BUILD)/signoff/$(KIT_RC_LEVEL)
KIT_RC_DB ?= $(BUILD)/lane/orfs/results/asap7/lzd_lane/base/5_1_grt.odb
KIT_RC_SDC ?= $(KIT_DIR)/../constraints/$(KIT_RC_LEVEL).func.sdc
KIT_RC_LIBS ?= $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
KIT_RC_SAMPLES ?= $(BUILD)/kit/rc_samples
KIT_RC_OUT ?= $(KIT_DIR)/layer_rc_fitted.csv
KIT_RC_THREADS ?= 4
KIT_RC_SESSION = SAMPLES_DB=$(KIT_RC_DB) SAMPLES_SDC=$(KIT_RC_SDC) SAMPLES_LIBS="$(KIT_RC_LIBS)" \
  SAMPLES_RC=$(KIT_PLATFORM)/setRC.tcl SAMPLES_LAYERS="M1 M2 M3 M4 M5 M6 M7" SAMPLES_OUT=$(KIT_RC_SAMPLES) \
  $(PLACE_ROUTE) -exit -threads $(KIT_RC_THREADS) $(KIT_DIR)/layer_rc_samples.tcl
KIT_RC_PYTHON = $(PYTHON) $(KIT_RC_FIT) --platform $(KIT_PLATFORM) --samples $(KIT_RC_SAMPLES) \
  --extracted $(KIT_RC_SIGNOFF)/parasitics/SS.spef

# Restore the default goal after this rule, or every makefile that includes this file would default to kit-rc-fit.
KIT_GOAL := $(.DEFAULT_GOAL)

.PHONY: kit-rc-fit
kit-rc-fit:
	@test -n "$(KIT_RC_RUN)" || { echo "kit-rc-fit: name the run of $(KIT_RC_SIGNOFF) in KIT_RC_RUN"; exit 1; }
	@for input in $(KIT_RC_DB) $(KIT_RC_SIGNOFF)/parasitics/SS.spef; do \
	  test -f $$input || { echo "kit-rc-fit: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(KIT_RC_SAMPLES)
	SAMPLES_STEP=lengths $(KIT_RC_SESSION) > $(KIT_RC_SAMPLES)/lengths.log 2>&1 || { tail -20 $(KIT_RC_SAMPLES)/lengths.log; exit 1; }
	@grep "rc samples" $(KIT_RC_SAMPLES)/lengths.log
	$(KIT_RC_PYTHON) --step capacitance
	SAMPLES_STEP=delays $(KIT_RC_SESSION) > $(KIT_RC_SAMPLES)/delays.log 2>&1 || { tail -20 $(KIT_RC_SAMPLES)/delays.log; exit 1; }
	@grep "rc samples" $(KIT_RC_SAMPLES)/delays.log
	$(KIT_RC_PYTHON) --step table --run $(KIT_RC_RUN) --level $(KIT_RC_LEVEL) --record $(KIT_RC_SAMPLES)/samples.csv \
	  --out $(KIT_RC_OUT)

.DEFAULT_GOAL := $(KIT_GOAL)
endif
