# ECO 1 on release 1.3's routed top

ECO1_DIR := $(ROOT)/eco/eco1
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_COPIED := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/*.mk $(ROOT)/tb/*.txt $(ROOT)/tb/models/*.v))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/sources.sha256

# Copy the frozen sources and apply the patches in name order
# A patch that no longer applies stops here, so that no stage runs on a copy without it.
$(ECO1_SRC)/sources.sha256: $(ECO1_COPIED) $(ECO1_PATCHES)
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@cd $(ROOT) && cp -r --parents $(patsubst $(ROOT)/%,%,$(ECO1_COPIED)) $(ECO1_SRC).new
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --dry-run --quiet --forward -d $(ECO1_SRC).new < $$patch > $(ECO1_SRC).new/patch.log 2>&1 \
	    || { cat $(ECO1_SRC).new/patch.log; echo "eco1: $$(basename $$patch) does not apply"; exit 1; }; \
	  patch -p1 --quiet --forward -d $(ECO1_SRC).new < $$patch; \
	  echo "eco1: applied $$(basename $$patch)"; \
	done
	@rm -f $(ECO1_SRC).new/patch.log
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$^) > $(ECO1_SRC).new/sources.sha256
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)

# Synthesis of the patched top, with the lanes as black boxes
ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(TOP_NAME).v
ECO1_RTL := $(ECO1_SRC)/rtl/lzd_pkg.sv $(ECO1_SRC)/rtl/lzd_top.sv

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): RTL_DIR := $(ECO1_SRC)/rtl
$(ECO1_NETLIST): $(ECO1_SRC)/sources.sha256 $(TOP_SDC) $(KIT)/cells.mk $(TOOLS_DIR)/synth.tcl
	mkdir -p $(ECO1_SYNTH)
	$(call synthesize,$(TOP_NAME),$(ECO1_RTL),$(TOP_SDC),$(ECO1_SYNTH),$(TOP_BLACKBOXES),$(TOP_THREADS))

# Logical patch: the smallest change of the routed netlist that gives the new netlist's function
ECO1_PATCH := $(ECO1)/patch/patch.json

.PHONY: eco1-patch
eco1-patch: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO1_NETLIST) $(TOP_FINAL)/$(TOP_NAME).v $(ROOT)/eco/logical_patch.py $(TOP_LANE_LIB_SLOW)
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/eco/logical_patch.py --base $(TOP_FINAL)/$(TOP_NAME).v --new $(ECO1_NETLIST) \
	  --lib $(KIT_LIBS_SS) --macro-lib $(TOP_LANE_LIB_SLOW) $(KIT_SRAM_LIB) --dont-use $(KIT_DONT_USE) \
	  --ignore port:scan_out --out $@.new > $(dir $@)/patch.log 2>&1 || { tail -5 $(dir $@)/patch.log; exit 1; }
	grep "^logical patch:" $(dir $@)/patch.log | grep -v "changed register"
	mv $@.new $@
	mv $(dir $@)/patch.json.tcl $(dir $@)/patch.tcl

# Layout ECO on the base's routed top, in a flow folder of its own
ECO1_ORFS = $(subst WORK_HOME=$(TOP)/orfs,WORK_HOME=$(ECO1)/orfs,$(TOP_ORFS))
ECO1_RESULTS := $(ECO1)/orfs/results/asap7/$(TOP_NAME)/base
ECO1_FINAL := $(ECO1)/final
ECO1_FINAL_FILES := $(addprefix $(ECO1_FINAL)/$(TOP_NAME),.def .v .gds)

.PHONY: eco1-layout eco1-final
eco1-layout: $(ECO1_RESULTS)/6_0_eco.odb
eco1-final: $(ECO1_FINAL_FILES) $(ECO1_FINAL)/$(TOP_NAME).png

$(ECO1_RESULTS)/6_0_eco.odb: $(ECO1_PATCH) $(TOP_FINAL_FILES) $(ROOT)/eco/eco_layout.tcl
	rm -rf $(ECO1)/orfs && mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_base.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PATCH=$(ECO1)/patch/patch.tcl \
	  > $(ECO1)/layout.log 2>&1 || { grep "^eco:" $(ECO1)/layout.log; tail -20 $(ECO1)/layout.log; exit 1; }
	grep -E "^eco:|Number of violations" $(ECO1)/layout.log | cut -c1-200

# The top's extraction ECO, when sign-off's electrical checks of the ECO's layout need it, as for the base
ECO1_ECO ?= 0
ECO1_ECO_SIGNOFF ?= $(BUILD)/signoff/lzd_top_eco1-extraction

ifeq ($(ECO1_ECO),1)
$(ECO1_RESULTS)/5_4_eco.odb: $(ECO1_RESULTS)/6_0_eco.odb $(TOP_FLOW)/eco.tcl
	@test -f $(ECO1_ECO_SIGNOFF)/parasitics/SS.spef || { echo "eco1: no extraction in $(ECO1_ECO_SIGNOFF)/parasitics"; exit 1; }
	cp $(ECO1_RESULTS)/6_0_eco.odb $(ECO1_RESULTS)/5_route.odb
	$(ECO1_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  LZD_ECO_PARASITICS="slow $(ECO1_ECO_SIGNOFF)/parasitics/SS.spef fast $(ECO1_ECO_SIGNOFF)/parasitics/FF.spef"

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/5_4_eco.odb $(TOP_FLOW)/final_prepare.tcl
	cp $(ECO1_RESULTS)/5_4_eco.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/5_4_eco.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_final.sdc do-6_report
else
$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_0_eco.odb $(TOP_FLOW)/final_prepare.tcl
	cp $(ECO1_RESULTS)/6_0_eco.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_0_eco.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_final.sdc do-6_report
endif

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def $(TOP_LANE_GDS)
	$(ECO1_ORFS) do-gds

$(ECO1_FINAL_FILES) &: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/$(TOP_NAME).def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/$(TOP_NAME).v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/$(TOP_NAME).gds

$(ECO1_FINAL)/$(TOP_NAME).png: $(ECO1_FINAL)/$(TOP_NAME).def $(ROOT)/flow/picture.tcl
	PICTURE_LEFS="$(KIT)/asap7/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF)" PICTURE_DEF=$< \
	PICTURE_RESOLUTION=1.0 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 2 $(ROOT)/flow/picture.tcl > $(ECO1_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL)/picture.log; exit 1; }

# Sign-off of the ECO's top, after the base's, and the own checks that read its final layout
# The checks of the global route, the stage slack and the placed floorplan read only the base's stages, which the
# ECO does not change, so they are not run again.
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/lzd_top_eco1
ECO1_SIGNOFF_ARGS ?=
ECO1_OWN_CHECKS := check-scan-top check-four-state-top check-flat-timing check-clock-levels check-slvt-top

.PHONY: eco1-extracted signoff-eco1 eco1-own-checks
eco1-extracted: eco1-final
	$(SIGNOFF) run signoff/lzd_top_eco1.toml -j $(SIGNOFF_TOP_JOBS) --only parasitics,electrical --out $(ECO1_ECO_SIGNOFF) \
	  || $(MAKE) --no-print-directory ECO1_ECO=1 eco1-final

signoff-eco1: eco1-extracted
	$(SIGNOFF) run signoff/lzd_top_eco1.toml -j $(SIGNOFF_TOP_JOBS) --out $(ECO1_SIGNOFF_OUT) $(ECO1_SIGNOFF_ARGS)

eco1-own-checks:
	@failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(ROOT)/checks/checks.mk CHECK_SIGNOFF_TOP=$(ECO1_SIGNOFF_OUT) \
	    CHECKS_OUT=$(BUILD)/checks/eco1 $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of the ECO top: $(words $(ECO1_OWN_CHECKS)) run, failed:$${failed:- none}"; \
	test -z "$$failed"

-include $(ECO1_DIR)/unit/unit.mk

# Hand-off views of the ECO's top, beside the base's, from the ECO's final database and sign-off
.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) --no-print-directory HANDOFF=$(BUILD)/handoff-eco1 HANDOFF_DB_lzd_top=$(ECO1_RESULTS)/6_final.odb \
	  HANDOFF_GDS_lzd_top=$(ECO1_FINAL)/$(TOP_NAME).gds HANDOFF_SIGNOFF_lzd_top=$(ECO1_SIGNOFF_OUT) handoff
