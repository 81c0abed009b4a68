# Workload run on the synthesized netlists

NETLIST_WORKLOAD_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(NETLIST_WORKLOAD_DIR)/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
NETLIST_WORKLOAD_THREADS ?= 4
NETLIST_WORKLOAD_OUT := $(BUILD)/netlist-workload

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/netlist_workload.mk

# Netlists of the levels, models, and the bench with its RTL
NETLIST_WORKLOAD_TOP ?= $(BUILD)/top/synth/lzd_top.v
NETLIST_WORKLOAD_LANE ?= $(BUILD)/lane/synth/lzd_lane.v
NETLIST_WORKLOAD_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_WORKLOAD_SRAM_MODEL ?= $(ROOT)/tb/models/fakeram_256x128.v
NETLIST_WORKLOAD_RTL := $(ROOT)/rtl/lzd_pkg.sv $(filter-out %/lzd_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(ROOT)/tb/models/*.v))
NETLIST_WORKLOAD_BENCH := $(addprefix $(ROOT)/tb/,lzd_tb_pkg.sv lzd_stream_source.sv lzd_stream_sink.sv \
  lzd_axil_master.sv lzd_tb.sv)

NETLIST_WORKLOAD = $(PYTHON) $(NETLIST_WORKLOAD_DIR)/netlist_workload.py --top-netlist $(NETLIST_WORKLOAD_TOP) \
  --lane-netlist $(NETLIST_WORKLOAD_LANE) --cell-models $(NETLIST_WORKLOAD_CELL_MODELS) \
  --macro-model $(NETLIST_WORKLOAD_SRAM_MODEL) --package $(ROOT)/rtl/lzd_pkg.sv --rtl $(NETLIST_WORKLOAD_RTL) \
  --bench $(NETLIST_WORKLOAD_BENCH) --runs $(ROOT)/tb/runs.txt --test workload --period-ns 1.25 \
  --case $(ROOT)/tests/cases/workload --simulator "$(NETLIST_WORKLOAD_SIMULATOR)"

.PHONY: check-netlist-workload check-netlist-workload-bad

check-netlist-workload:
	$(NETLIST_WORKLOAD) --out $(NETLIST_WORKLOAD_OUT)/check

# Expect the cycle model's count, which the design doesn't reach, so the check must fail
check-netlist-workload-bad:
	@if $(NETLIST_WORKLOAD) --expect cycles=235259 --out $(NETLIST_WORKLOAD_OUT)/bad; then \
	  echo "bad inputs: FAIL, the netlist workload check passed an expected figure that is wrong"; exit 1; \
	else \
	  echo "bad inputs: the netlist workload check failed, as it must"; \
	fi
