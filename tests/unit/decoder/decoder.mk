# Decoder unit bench

DECODER_DIR := tests/unit/decoder
DECODER_OUT := $(BUILD)/unit-decoder
DECODER_RTL := rtl/lzd_pkg.sv rtl/lzd_sram_256x128.sv rtl/lzd_clock_gate.sv \
  rtl/lzd_prob_table.sv rtl/lzd_range_decoder.sv rtl/lzd_symbol_decoder.sv
DECODER_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v
DECODER_SEED ?= 1
VERILATOR ?= verilator

.PHONY: unit-decoder unit-decoder-lint

unit-decoder: unit-decoder-lint $(DECODER_OUT)/cases.txt $(DECODER_OUT)/obj/Vtb_decoder
	set -o pipefail; $(DECODER_OUT)/obj/Vtb_decoder +cases=$(DECODER_OUT)/cases.txt +seed=$(DECODER_SEED) \
	  | tee $(DECODER_OUT)/run.log

# The package's other parameters serve other units, so unused ones are not reported here.
unit-decoder-lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM $(DECODER_DIR)/lint.vlt $(DECODER_RTL) $(DECODER_MODELS) \
	  --top-module lzd_symbol_decoder

$(DECODER_OUT)/cases.txt: $(DECODER_DIR)/make_cases.py model/encoder.py model/lzma2.py model/workload.py
	@mkdir -p $(@D)
	$(PYTHON) $< $@

$(DECODER_OUT)/obj/Vtb_decoder: $(DECODER_RTL) $(DECODER_MODELS) $(DECODER_DIR)/tb_decoder.sv $(DECODER_DIR)/lint.vlt
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j 3 --build-jobs 3 -Mdir $(DECODER_OUT)/obj \
	  --top-module tb_decoder $(DECODER_DIR)/lint.vlt $(DECODER_RTL) $(DECODER_MODELS) $(DECODER_DIR)/tb_decoder.sv
