# Unit benches of the top-level units

TOP_UNIT_BUILD := build/top/unit
TOP_UNIT_DIR := tests/unit/top
TOP_CELL_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/DFFASRHQNx1_ASAP7_75t_R.v
TOP_WRAPPERS := rtl/lzd_pkg.sv rtl/lzd_clock_gate.sv rtl/lzd_reset_sync.sv rtl/lzd_pipe.sv
TOP_UNITS := rtl/lzd_chunk_parser.sv rtl/lzd_order_arbiter.sv rtl/lzd_xbar.sv rtl/lzd_drain.sv rtl/lzd_csr.sv \
	rtl/lzd_top.sv
TOP_LANE := $(filter-out $(TOP_WRAPPERS) $(TOP_UNITS),$(wildcard rtl/*.sv)) tb/models/fakeram_256x128.v
# The kit's Liberty gives the synchronizer flop and the clock gate as black boxes.
TOP_CELL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TOP_LINT := verilator --lint-only -Wall $(TOP_UNIT_DIR)/lint.vlt $(TOP_CELL_MODELS) $(TOP_WRAPPERS)

# Run one bench and require its PASS line, since a bench that stops early can exit 0.
define top_unit_run
	@echo "unit-top: $(1)"
	@mkdir -p $(TOP_UNIT_BUILD)
	@$(SIMULATE) $(2) --seed $(3) > $(TOP_UNIT_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|^ERROR" $(TOP_UNIT_BUILD)/$(1).log; \
	  test $$status -eq 0 && grep -q "^PASS" $(TOP_UNIT_BUILD)/$(1).log
endef

.PHONY: unit-top unit-top-lint unit-top-parser unit-top-drain unit-top-csr unit-top-smoke

unit-top: unit-top-lint unit-top-parser unit-top-drain unit-top-csr unit-top-smoke unit-top-clear unit-top-lanes6

unit-top-lint:
	@echo "unit-top: lint"
	@test -n "$(FLOW_HOME)" || { echo "unit-top: FLOW_HOME is not set, and the lint reads the kit's Liberty"; exit 1; }
	@mkdir -p $(TOP_UNIT_BUILD)
	@$(TOP_LINT) rtl/lzd_chunk_parser.sv --top-module lzd_chunk_parser > /dev/null
	@$(TOP_LINT) rtl/lzd_drain.sv --top-module lzd_drain > /dev/null
	@$(TOP_LINT) rtl/lzd_csr.sv --top-module lzd_csr > /dev/null
	@$(TOP_LINT) rtl/lzd_order_arbiter.sv --top-module lzd_order_arbiter > /dev/null
	@$(TOP_LINT) rtl/lzd_xbar.sv --top-module lzd_xbar > /dev/null
	@$(TOP_LINT) $(TOP_LANE) $(TOP_UNITS) --top-module lzd_top > /dev/null
	@yosys -q -l $(TOP_UNIT_BUILD)/slang.log -p "read_liberty -lib $(TOP_CELL_LIBERTY); read_slang $(TOP_WRAPPERS) \
	  $(TOP_LANE) $(TOP_UNITS) --top lzd_top" > /dev/null
	@grep -q "Build succeeded: 0 errors, 0 warnings" $(TOP_UNIT_BUILD)/slang.log

unit-top-parser:
	$(call top_unit_run,parser_8,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_chunk_parser.sv \
	  $(TOP_UNIT_DIR)/tb_parser.sv --top tb_parser -G LANE_COUNT=8,1)
	$(call top_unit_run,parser_6,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_chunk_parser.sv \
	  $(TOP_UNIT_DIR)/tb_parser.sv --top tb_parser -G LANE_COUNT=6,2)

	@for index in $(wildcard tests/cases/*.idx.hex); do \
	  name=$${index%.idx.hex}; echo "unit-top: parser on $$name"; \
	  $(SIMULATE) $(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_chunk_parser.sv $(TOP_UNIT_DIR)/tb_parser.sv \
	    --top tb_parser -G CASE=\"$$name\" --seed 1 > $(TOP_UNIT_BUILD)/parser_case.log 2>&1 \
	    && grep -q "^PASS" $(TOP_UNIT_BUILD)/parser_case.log || { grep -E "^FAIL|^ERROR" $(TOP_UNIT_BUILD)/parser_case.log; exit 1; }; \
	done

unit-top-drain:
	$(call top_unit_run,drain_8,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_drain.sv \
	  $(TOP_UNIT_DIR)/tb_drain.sv --top tb_drain -G LANE_COUNT=8,1)
	$(call top_unit_run,drain_6,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_drain.sv \
	  $(TOP_UNIT_DIR)/tb_drain.sv --top tb_drain -G LANE_COUNT=6 -G PACKETS=60,2)

unit-top-csr:
	$(call top_unit_run,csr,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_csr.sv $(TOP_UNIT_DIR)/tb_csr.sv \
	  --top tb_csr,1)
	$(call top_unit_run,csr_random_start,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_csr.sv \
	  $(TOP_UNIT_DIR)/tb_csr.sv --top tb_csr --two-state=random:7 --two-state-module lzd_csr,7)
	$(call top_unit_run,csr_clear,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) rtl/lzd_csr.sv $(TOP_UNIT_DIR)/tb_csr_clear.sv \
	  --top tb_csr_clear,1)

unit-top-smoke:
	$(call top_unit_run,top_smoke,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) $(TOP_LANE) $(TOP_UNITS) \
	  $(TOP_UNIT_DIR)/tb_top_smoke.sv --top tb_top_smoke --threads 3,1)
	$(call top_unit_run,top_smoke_error,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) $(TOP_LANE) $(TOP_UNITS) \
	  $(TOP_UNIT_DIR)/tb_top_smoke.sv --top tb_top_smoke --threads 3 -G CASE=\"tests/cases/error_rc_end\",1)
	$(call top_unit_run,top_smoke_late_error,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) $(TOP_LANE) $(TOP_UNITS) \
	  $(TOP_UNIT_DIR)/tb_top_smoke.sv --top tb_top_smoke --threads 3 -G CASE=\"tests/cases/late_error\",1)
	$(call top_unit_run,top_smoke_in_place,$(TOP_CELL_MODELS) $(TOP_WRAPPERS) $(TOP_LANE) $(TOP_UNITS) \
	  $(TOP_UNIT_DIR)/tb_top_smoke.sv --top tb_top_smoke --threads 3 -G CASE=\"tests/cases/error_in_place\" -G ROUNDS=4,1)

# The top's testbench with the cases of a CLEAR against errors and the last output beat, added by a patch to a copy
# in the build folder. Sign-off's bench runs the testbench as it stands.
TOP_CLEAR := $(TOP_UNIT_BUILD)/clear
TOP_CLEAR_RUNS := errors registers cross_clock
TOP_CLEAR_JOBS ?= 4
TOP_CLEAR_RTL = rtl/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
TOP_CLEAR_TB := lzd_tb_pkg.sv lzd_stream_source.sv lzd_stream_sink.sv lzd_axil_master.sv lzd_tb.sv

.PHONY: unit-top-clear
unit-top-clear:
	@echo "unit-top: clear cases"
	@rm -rf $(TOP_CLEAR) && mkdir -p $(TOP_CLEAR)/tb
	@cp $(addprefix tb/,$(TOP_CLEAR_TB)) $(TOP_CLEAR)/tb/
	@patch -p1 --quiet --forward -d $(TOP_CLEAR) < $(TOP_UNIT_DIR)/clear_cases.patch \
	  || { echo "unit-top: FAIL, clear_cases.patch does not apply to tb/lzd_tb.sv"; exit 1; }
	@verilator --binary --timing -Wno-fatal --build-jobs $(TOP_CLEAR_JOBS) -j $(TOP_CLEAR_JOBS) \
	  -Mdir $(TOP_CLEAR)/obj --top-module lzd_tb -o lzd_tb $(TOP_CLEAR_RTL) $(addprefix $(TOP_CLEAR)/tb/,$(TOP_CLEAR_TB)) \
	  > $(TOP_CLEAR)/build.log 2>&1 || { tail -n 30 $(TOP_CLEAR)/build.log; exit 1; }
	@status=0; \
	for run in $(TOP_CLEAR_RUNS); do \
	  args="$$(grep -E "^\+test=$$run( |$$)" tb/runs.txt)"; \
	  log=$(TOP_CLEAR)/$$run.log; \
	  $(TOP_CLEAR)/obj/lzd_tb $$args +period_ns=1.25 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS clear cases, $$run"; \
	  else \
	    echo "FAIL clear cases, $$run, see $$log"; grep -m 5 'BENCH FAIL' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# Six lanes: a copy of the package with LANES = 6 takes the original's place, and rtl/ is left as it is.
# TOP_LANES6_TOP names the top's source, so that another version of it can be run in the same way.
TOP_LANES6_BUILD := $(TOP_UNIT_BUILD)/lanes6
TOP_LANES6_TOP ?= rtl/lzd_top.sv
TOP_LANES6_RTL = $(TOP_CELL_MODELS) $(TOP_LANES6_BUILD)/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(TOP_WRAPPERS)) \
	$(TOP_LANE) $(filter-out rtl/lzd_top.sv,$(TOP_UNITS)) $(TOP_LANES6_TOP)
TOP_LANES6_LINES := ^(top lanes bench|PASS|FAIL|ERROR)|%Error
VERILATOR ?= verilator

$(TOP_LANES6_BUILD)/lzd_pkg.sv: rtl/lzd_pkg.sv
	@mkdir -p $(@D)
	@sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 6;/' $< > $@
	@grep -q "localparam int LANES = 6;" $@ || { echo "unit-top: no LANES in $<"; rm -f $@; exit 1; }

# Run the lint and the bench in both simulators, and fail at the end if any of them failed. The simulator drops a
# write to an element out of range, as the standard says, so a lane wired past LANES shows only in the lint and in
# Verilator, in which sign-off runs the testbench.
.PHONY: unit-top-lanes6
unit-top-lanes6: $(TOP_LANES6_BUILD)/lzd_pkg.sv
	@status=0; out=$(TOP_LANES6_BUILD); set -o pipefail; \
	echo "unit-top: lanes6 lint"; \
	$(VERILATOR) --lint-only -Wall $(TOP_UNIT_DIR)/lint.vlt $(TOP_LANES6_RTL) --top-module lzd_top > $$out/lint.log 2>&1 \
	  || { grep -m 10 "^%" $$out/lint.log; echo "FAIL lint at six lanes"; status=1; }; \
	echo "unit-top: lanes6 bench in the simulator"; \
	stdbuf -oL $(SIMULATE) $(TOP_LANES6_RTL) $(TOP_UNIT_DIR)/tb_top_lanes.sv --top tb_top_lanes --threads 3 --seed 1 2>&1 \
	  | tee $$out/bench.log | grep --line-buffered -E "$(TOP_LANES6_LINES)" && grep -q "^PASS" $$out/bench.log || status=1; \
	echo "unit-top: lanes6 bench in Verilator"; \
	rm -rf $$out/obj; \
	$(VERILATOR) --binary --timing --assert -Wno-fatal -j 3 --build-jobs 3 --threads 1 -Mdir $$out/obj \
	  --top-module tb_top_lanes -o tb_top_lanes $(TOP_LANES6_RTL) $(TOP_UNIT_DIR)/tb_top_lanes.sv > $$out/build.log 2>&1 \
	  || { tail -n 20 $$out/build.log; status=1; }; \
	test -x $$out/obj/tb_top_lanes && stdbuf -oL $$out/obj/tb_top_lanes +verilator+seed+1 2>&1 \
	  | tee $$out/bench_verilator.log | grep --line-buffered -E "$(TOP_LANES6_LINES)" \
	  && grep -q "^PASS" $$out/bench_verilator.log || status=1; \
	exit $$status
