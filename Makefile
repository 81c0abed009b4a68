# Piopio-LZD build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON ?= python3
export ROOT BUILD

.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/flow.mk
-include flow/top/top.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include tb/bench.mk
-include checks/checks.mk
-include checks/coverage.mk
-include checks/netlist_workload.mk
-include model/murphi/model.mk
-include tests/unit/decoder/decoder.mk
-include tests/unit/lane/lane.mk
-include tests/unit/top/top.mk

.PHONY: help cases unit ci signoff

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     the top-level testbench, every run"
	@echo "make unit      the unit benches"
	@echo "make model     the protocol models (outside CI)"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff   the hand-off views of the routed levels, for the run named in HANDOFF_RUN"

cases:
	$(PYTHON) model/make_cases.py

unit: unit-decoder unit-lane unit-top

# Landing checks
CI := $(BUILD)/ci
SIGNOFF := signoff
SIGNOFF_JOBS := 8
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early

ci-function:
	$(SIGNOFF) run signoff/lzd_top.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI)/top-function
	$(SIGNOFF) run signoff/lzd_lane.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI)/lane-function

ci-layout: lane-place ci-floorplan-check lane-equivalence ci-top-floorplan

# The top's floorplan on its synthesized netlist and the placed lane's views, held to the floorplan targets
CI_LANE_VIEWS = TOP_LANE_LEF=$(LANE_PLACED_VIEWS)/lzd_lane.lef TOP_LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/lzd_lane.slow.lib \
  TOP_LANE_LIB_TYPICAL=$(LANE_PLACED_VIEWS)/lzd_lane.slow.lib TOP_LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/lzd_lane.fast.lib

.PHONY: ci-top-floorplan
ci-top-floorplan: top-synth $(LANE_PLACED_VIEWS)/lzd_lane.lef $(LANE_PLACED_VIEWS)/lzd_lane.fast.lib
	$(MAKE) --no-print-directory TOP=$(CI)/top TOP_NETLIST=$(TOP_NETLIST) $(CI_LANE_VIEWS) top-floorplan

ci-early: lane-place top-synth
	$(SIGNOFF) run signoff/lzd_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_PLACED)/lzd_lane.def --out $(CI)/lane-early
	$(SIGNOFF) run signoff/lzd_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(CI)/top-early

# Every level to GDS, then sign-off and the own checks
# The lane is signed off first, since the top's sign-off needs the lane's passing run. The top's ECO is timed on
# sign-off's extraction of the routed top, so the top is routed and extracted before the ECO and its final run.
# The top is built and extracted on the lane's views while the lane's sign-off runs.
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_TOP_ARGS ?=
SIGNOFF_TOP_EXTRACTION := $(BUILD)/signoff/lzd_top-extraction

.PHONY: signoff-top top-extracted
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-top
	$(MAKE) --no-print-directory own-checks

top-extracted: $(LANE_FINAL_FILES) top-lane-views
	$(MAKE) --no-print-directory TOP_ECO=0 top-final
	$(SIGNOFF) run signoff/lzd_top.toml -j $(SIGNOFF_TOP_JOBS) --only parasitics,electrical --out $(SIGNOFF_TOP_EXTRACTION) \
	  || $(MAKE) --no-print-directory TOP_ECO=1 TOP_ECO_SIGNOFF=$(SIGNOFF_TOP_EXTRACTION) top-final

signoff-top: signoff-lane top-extracted
	$(SIGNOFF) run signoff/lzd_top.toml -j $(SIGNOFF_TOP_JOBS) --out $(BUILD)/signoff/lzd_top $(SIGNOFF_TOP_ARGS)
