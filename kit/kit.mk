# Kit settings

KIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_VT := LVT RVT SLVT
KIT_CLOCK_VT := LVT
KIT_WEAKEST_DRIVE := 0.5
KIT_SLVT_CAP_PCT := 35
KIT_SRAM_LIB := $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
KIT_SRAM_LEF := $(KIT_PLATFORM)/lef/fakeram_256x128.lef

# Layer RC table, fitted to the extraction of both levels
KIT_RC_TABLE ?= $(KIT_DIR)/layer_rc_fitted.csv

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

.DEFAULT_GOAL := $(KIT_GOAL)
endif
