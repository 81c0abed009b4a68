# Lane unit benches

LANE_UNIT_DIR := tests/unit/lane
LANE_UNIT_OUT := $(BUILD)/unit-lane
LANE_UNIT_SEED ?= 1
LANE_UNIT_JOBS := 3
VERILATOR ?= verilator

LANE_UNIT_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v
LANE_UNIT_DECODER := rtl/lzd_clock_gate.sv rtl/lzd_prob_table.sv rtl/lzd_range_decoder.sv rtl/lzd_symbol_decoder.sv
LANE_UNIT_RTL := rtl/lzd_pkg.sv rtl/lzd_sram_256x128.sv $(LANE_UNIT_DECODER) \
  rtl/lzd_bank.sv rtl/lzd_input_fetch.sv rtl/lzd_copy_unit.sv rtl/lzd_lane.sv
LANE_UNIT_BUILD = $(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(LANE_UNIT_JOBS) \
  --build-jobs $(LANE_UNIT_JOBS) $(LANE_UNIT_DIR)/lint.vlt

.PHONY: unit-lane unit-lane-lint unit-lane-bank unit-lane-copy unit-lane-chunks unit-lane-random-start

unit-lane: unit-lane-lint unit-lane-bank unit-lane-copy unit-lane-chunks unit-lane-random-start

# Run one bench and require its PASS line, since a bench that stops early can exit 0.
define lane_unit_run
	@echo "unit-lane: $(1)"
	@set -o pipefail; $(2) | tee $(LANE_UNIT_OUT)/$(1).log | grep -E "^tb_"
	@grep -q "^tb_.*: PASS" $(LANE_UNIT_OUT)/$(1).log
endef

unit-lane-lint:
	@echo "unit-lane: lint"
	@mkdir -p $(LANE_UNIT_OUT)
	@for unit in lzd_bank lzd_input_fetch lzd_copy_unit lzd_lane; do \
	  $(VERILATOR) --lint-only -Wall $(LANE_UNIT_DIR)/lint.vlt $(LANE_UNIT_MODELS) $(LANE_UNIT_RTL) \
	    --top-module $$unit || exit 1; \
	done
	@yosys -q -p "read_slang $(LANE_UNIT_MODELS) $(LANE_UNIT_RTL) --top lzd_lane" \
	  > $(LANE_UNIT_OUT)/slang.log 2>&1 || { cat $(LANE_UNIT_OUT)/slang.log; exit 1; }

unit-lane-bank: $(LANE_UNIT_OUT)/bank/Vtb_bank
	$(call lane_unit_run,bank,$< +seed=$(LANE_UNIT_SEED))

unit-lane-copy: $(LANE_UNIT_OUT)/copy/Vtb_copy_unit
	$(call lane_unit_run,copy,$< +seed=$(LANE_UNIT_SEED))

unit-lane-chunks: $(LANE_UNIT_OUT)/lane/Vtb_lane $(LANE_UNIT_OUT)/cases/lane_cases.idx.hex
	$(call lane_unit_run,chunks,$< +seed=$(LANE_UNIT_SEED) +cases=$(LANE_UNIT_OUT)/cases)

# Start from random register values, so that no check may act before the lane's reset has.
unit-lane-random-start: $(LANE_UNIT_OUT)/lane/Vtb_lane $(LANE_UNIT_OUT)/cases/lane_cases.idx.hex
	@for seed in 1 2 3 4 5 6; do \
	  echo "unit-lane: random start, seed $$seed"; \
	  $< +seed=$$seed +cases=$(LANE_UNIT_OUT)/cases +count=1 +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(LANE_UNIT_OUT)/random_start_$$seed.log 2>&1; \
	  grep -q "^tb_lane: PASS" $(LANE_UNIT_OUT)/random_start_$$seed.log \
	    || { grep -E "Error|ERROR|FAIL" $(LANE_UNIT_OUT)/random_start_$$seed.log | head -5; exit 1; }; \
	done

$(LANE_UNIT_OUT)/bank/Vtb_bank: rtl/lzd_pkg.sv rtl/lzd_sram_256x128.sv rtl/lzd_bank.sv $(LANE_UNIT_DIR)/tb_bank.sv \
  $(LANE_UNIT_DIR)/lint.vlt
	@mkdir -p $(@D)
	$(LANE_UNIT_BUILD) -Mdir $(@D) --top-module tb_bank tb/models/fakeram_256x128.v $(filter %.sv,$^) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(LANE_UNIT_OUT)/copy/Vtb_copy_unit: rtl/lzd_pkg.sv rtl/lzd_copy_unit.sv $(LANE_UNIT_DIR)/tb_copy_unit.sv $(LANE_UNIT_DIR)/lint.vlt
	@mkdir -p $(@D)
	$(LANE_UNIT_BUILD) -Mdir $(@D) --top-module tb_copy_unit $(filter %.sv,$^) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(LANE_UNIT_OUT)/lane/Vtb_lane: $(LANE_UNIT_RTL) $(LANE_UNIT_MODELS) $(LANE_UNIT_DIR)/tb_lane.sv $(LANE_UNIT_DIR)/lint.vlt
	@mkdir -p $(@D)
	$(LANE_UNIT_BUILD) -Mdir $(@D) --top-module tb_lane $(LANE_UNIT_MODELS) $(LANE_UNIT_RTL) $(LANE_UNIT_DIR)/tb_lane.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The chunks are compressed by the system's liblzma at test time and never committed.
$(LANE_UNIT_OUT)/cases/lane_cases.idx.hex: $(LANE_UNIT_DIR)/make_lane_cases.py
	$(PYTHON) $< --out $(@D)
