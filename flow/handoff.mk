# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_FLOW := $(ROOT)/flow/handoff
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := SS TT FF

# Cells of each corner
HANDOFF_LIBS_SS = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
HANDOFF_LIBS_TT = $(KIT_LIBS_TT) $(KIT_SRAM_LIB)
HANDOFF_LIBS_FF = $(KIT_LIBS_FF) $(KIT_SRAM_LIB)

# Lane inputs
HANDOFF_DB_lzd_lane ?= $(LANE_RESULTS)/6_final.odb
HANDOFF_GDS_lzd_lane ?= $(LANE_FINAL)/lzd_lane.gds
HANDOFF_ABSTRACT_lzd_lane ?= $(LANE_VIEWS)/lzd_lane.lef
HANDOFF_SIGNOFF_lzd_lane ?= $(BUILD)/signoff/lzd_lane

# Top inputs. The top is timed with the lane models that its flow and sign-off read.
HANDOFF_DB_lzd_top ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_GDS_lzd_top ?= $(TOP_FINAL)/lzd_top.gds
HANDOFF_SIGNOFF_lzd_top ?= $(BUILD)/signoff/lzd_top
HANDOFF_BLOCK_LIBS_lzd_top_SS = $(TOP_LANE_LIB_SLOW)
HANDOFF_BLOCK_LIBS_lzd_top_TT = $(TOP_LANE_LIB_TYPICAL)
HANDOFF_BLOCK_LIBS_lzd_top_FF = $(TOP_LANE_LIB_FAST)
HANDOFF_BLOCKS_lzd_top := lzd_lane
HANDOFF_GDS_BLOCKS_lzd_top := --block lzd_lane 8

# Inputs of a level, all of which must exist
HANDOFF_INPUTS = $(HANDOFF_DB_$(1)) $(HANDOFF_GDS_$(1)) $(HANDOFF_ABSTRACT_$(1)) $(HANDOFF_SIGNOFF_$(1))/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef $(HANDOFF_BLOCK_LIBS_$(1)_$(corner))) \
  $(foreach mode,func shift,$(ROOT)/constraints/$(1).$(mode).sdc) $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_TT) $(HANDOFF_LIBS_FF)

.PHONY: handoff handoff-always
handoff: $(HANDOFF)/lzd_lane/manifest.json $(HANDOFF)/lzd_top/manifest.json

# The top's netlists take the lane's module along
$(HANDOFF)/lzd_top/manifest.json: | $(HANDOFF)/lzd_lane/manifest.json

# The layouts are read where they lie and never named as prerequisites, because make would also bring an order-only
# prerequisite up to date, which rebuilds the layout when a source has changed since. A missing input stops the hand-off.
$(HANDOFF)/%/manifest.json: handoff-always
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run that built the layouts in HANDOFF_RUN"; exit 1; }
	@for input in $(call HANDOFF_INPUTS,$*); do \
	  test -f $$input || { echo "handoff: missing input $$input"; exit 1; }; \
	done
	@echo "handoff: $* from $(HANDOFF_DB_$*), run $(HANDOFF_RUN)"
	rm -rf $(HANDOFF)/$* $(HANDOFF)/logs/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF)/logs/$*

	@echo "handoff: $* GDS"
	$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_FLOW)/check_gds.py --gds $(HANDOFF_GDS_$*) --top $* $(HANDOFF_GDS_BLOCKS_$*) \
	  --allow-empty 'fakeram_*'
	cp $(HANDOFF_GDS_$*) $(HANDOFF)/$*/$*.gds

	@echo "handoff: $* netlists, database and abstract"
	cp $(HANDOFF_DB_$*) $(HANDOFF)/$*/$*.odb
	HANDOFF_DB=$(HANDOFF_DB_$*) HANDOFF_LEVEL=$* HANDOFF_OUT=$(HANDOFF)/$* HANDOFF_KEEP_OUT=$(HANDOFF)/logs/$*/keep_out.txt \
	$(if $(HANDOFF_ABSTRACT_$*),,HANDOFF_LEF=$(HANDOFF)/logs/$*/abstract.lef) \
	  $(PLACE_ROUTE) -exit -threads $(HANDOFF_THREADS) $(HANDOFF_FLOW)/physical.tcl > $(HANDOFF)/logs/$*/physical.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*/physical.log; exit 1; }
	@grep "^handoff:" $(HANDOFF)/logs/$*/physical.log
	$(if $(HANDOFF_ABSTRACT_$*),cp $(HANDOFF_ABSTRACT_$*) $(HANDOFF)/$*/$*.lef,\
	  $(HANDOFF_PYTHON) $(HANDOFF_FLOW)/abstract.py --lef $(HANDOFF)/logs/$*/abstract.lef \
	  --keep-out $(HANDOFF)/logs/$*/keep_out.txt --out $(HANDOFF)/$*/$*.lef)
	@for block in $(HANDOFF_BLOCKS_$*); do \
	  cat $(HANDOFF)/$$block/$$block.v >> $(HANDOFF)/$*/$*.v && cat $(HANDOFF)/$$block/$$block.lvs.v >> $(HANDOFF)/$*/$*.lvs.v \
	  && echo "handoff: $* netlists take $$block along" || exit 1; \
	done

	@echo "handoff: $* constraints and parasitics"
	cp $(ROOT)/constraints/$*.func.sdc $(ROOT)/constraints/$*.shift.sdc $(HANDOFF)/$*/
	grep -v "^set_driving_cell" $(ROOT)/constraints/$*.func.sdc > $(HANDOFF)/logs/$*/models.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF_$*)/parasitics/$$corner.spef $(HANDOFF)/$*/$*.$$corner.spef || exit 1; \
	done

	@echo "handoff: $* timing models, one corner a session"
	@$(foreach corner,$(HANDOFF_CORNERS),\
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(corner)) $(HANDOFF_BLOCK_LIBS_$*_$(corner))" HANDOFF_DB=$(HANDOFF_DB_$*) HANDOFF_LEVEL=$* \
	HANDOFF_CORNER=$(corner) HANDOFF_SPEF=$(HANDOFF)/$*/$*.$(corner).spef HANDOFF_SDC=$(HANDOFF)/logs/$*/models.sdc \
	HANDOFF_OUT=$(HANDOFF)/$*/$*.$(corner).lib \
	  $(PLACE_ROUTE) -exit -threads $(HANDOFF_THREADS) $(HANDOFF_FLOW)/liberty.tcl > $(HANDOFF)/logs/$*/$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*/$(corner).log; exit 1; }; \
	grep -E "^handoff:|worst slack" $(HANDOFF)/logs/$*/$(corner).log;)

	$(HANDOFF_PYTHON) $(HANDOFF_FLOW)/check_views.py --level $* --lef $(HANDOFF)/$*/$*.lef --keep-out $(HANDOFF)/logs/$*/keep_out.txt \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$*/$*.$(corner).lib)
	$(HANDOFF_PYTHON) $(HANDOFF_FLOW)/manifest.py --folder $(HANDOFF)/$* --level $* --run $(HANDOFF_RUN) \
	  --root $(ROOT) --signoff $(HANDOFF_SIGNOFF_$*)
