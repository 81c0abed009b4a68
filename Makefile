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
# The top's mutants take longest, so they start at once on threads of their own. The other jobs follow one another on
# the other threads, the two benches first. The bench note counts the processor time of the bench runs, which grows on a
# loaded machine, so the benches run while the top's mutants are still being prepared and before the layout starts.
CI := $(BUILD)/ci
SIGNOFF := signoff
CI_MUTANTS_THREADS := 8
CI_SIDE_THREADS := 7
CI_SIGNOFF_LINES := ^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF) |^figures:|note:
CI_LAYOUT_LINES := ^(kit|synthesis|cells|slvt|floorplan|check place|check floorplan|check top floorplan|equivalence|bumps):

# ci_job(name, lines to show, command) runs a command with its log in $(CI)
ci_job = $(ROOT)/ci/job $(1) $(CI)/$(1).log '$(2)' $(3)

CI_TOP_BENCH = $(SIGNOFF) run signoff/lzd_top.toml -j $(CI_SIDE_THREADS) --only lock,design,bench --out $(CI)/top-bench
CI_TOP_MUTANTS = $(SIGNOFF) run signoff/lzd_top.toml -j $(CI_MUTANTS_THREADS) --only mutants,coverage --out $(CI)/top-mutants
CI_LANE_BENCH = $(SIGNOFF) run signoff/lzd_lane.toml -j $(CI_SIDE_THREADS) --only lock,design,bench --out $(CI)/lane-bench
CI_LANE_MUTANTS = $(SIGNOFF) run signoff/lzd_lane.toml -j $(CI_SIDE_THREADS) --only mutants,coverage --out $(CI)/lane-mutants
CI_LANE_EARLY = $(SIGNOFF) run signoff/lzd_lane.toml -j $(CI_SIDE_THREADS) --early $(LANE_PLACED)/lzd_lane.def --out $(CI)/lane-early
CI_TOP_EARLY = $(SIGNOFF) run signoff/lzd_top.toml -j $(CI_SIDE_THREADS) --early $(TOP_NETLIST) --out $(CI)/top-early

.PHONY: ci ci-top-mutants ci-side ci-function ci-layout ci-early ci-units

# Run both streams, each job to its end, then list the jobs
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/*.log $(CI)/jobs.tsv
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 ci-top-mutants ci-side || status=$$?; \
	echo "ci: jobs"; \
	test -f $(CI)/jobs.tsv && awk -F'\t' '{ printf "  %-14s %s to %s %6s min  %s\n", $$1, $$2, $$3, $$4, $$5 }' $(CI)/jobs.tsv; \
	exit $$status

ci-top-mutants:
	@$(call ci_job,top-mutants,$(CI_SIGNOFF_LINES),$(CI_TOP_MUTANTS))

# Start the layout as a make of its own, so that it keeps its thread counts and make -n here runs nothing.
# A failed job leaves the next ones to run.
ci-side:
	@status=0; \
	$(call ci_job,top-bench,$(CI_SIGNOFF_LINES),$(CI_TOP_BENCH)) || status=1; \
	$(call ci_job,lane-bench,$(CI_SIGNOFF_LINES),$(CI_LANE_BENCH)) || status=1; \
	$(call ci_job,units,^(unit-top|top lanes bench|PASS|FAIL|ERROR|sram derate),make --no-print-directory ci-units) || status=1; \
	$(call ci_job,layout,$(CI_LAYOUT_LINES),make --no-print-directory FLOW_THREADS=$(CI_SIDE_THREADS) \
	  TOP_THREADS=$(CI_SIDE_THREADS) ci-layout) || status=1; \
	$(call ci_job,lane-early,$(CI_SIGNOFF_LINES),$(CI_LANE_EARLY)) || status=1; \
	$(call ci_job,top-early,$(CI_SIGNOFF_LINES),$(CI_TOP_EARLY)) || status=1; \
	$(call ci_job,lane-mutants,$(CI_SIGNOFF_LINES),$(CI_LANE_MUTANTS)) || status=1; \
	exit $$status

# The parts one at a time, by hand
ci-function:
	$(CI_TOP_BENCH)
	$(CI_LANE_BENCH)
	$(CI_TOP_MUTANTS)
	$(CI_LANE_MUTANTS)

# The unit benches of the control registers, the top's testbench with the CLEAR cases, the six-lane top, and the SRAM's derate
# against the kit
ci-units: unit-top-csr unit-top-clear unit-top-lanes6
	$(PYTHON) kit/sram_derate.py --platform $(KIT_PLATFORM) --check constraints/lzd_lane.func.sdc \
	  constraints/lzd_lane.shift.sdc

# The placed lane's own checks include the floorplan and scan check
ci-layout: lane-place lane-equivalence ci-top-floorplan

# The top's floorplan on its synthesized netlist and the placed lane's views, held to the floorplan targets
CI_LANE_VIEWS = TOP_LANE_LEF=$(LANE_PLACED_VIEWS)/lzd_lane.lef TOP_LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/lzd_lane.slow.lib \
  TOP_LANE_LIB_TYPICAL=$(LANE_PLACED_VIEWS)/lzd_lane.slow.lib TOP_LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/lzd_lane.fast.lib

.PHONY: ci-top-floorplan
ci-top-floorplan: top-synth $(LANE_PLACED_VIEWS)/lzd_lane.lef $(LANE_PLACED_VIEWS)/lzd_lane.fast.lib
	$(MAKE) --no-print-directory TOP=$(CI)/top TOP_NETLIST=$(TOP_NETLIST) $(CI_LANE_VIEWS) top-floorplan

ci-early: lane-place top-synth
	$(CI_LANE_EARLY)
	$(CI_TOP_EARLY)

# Every level to GDS, then sign-off and the own checks
# The lane is signed off first, since the top's sign-off needs the lane's passing run. The top's ECO is timed on
# sign-off's extraction of the routed top, so the top is routed and extracted before the ECO and its final run.
# The top is built and extracted on the lane's views while the lane's sign-off runs. The own checks run whatever
# sign-off gives.
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_TOP_ARGS ?=
SIGNOFF_TOP_EXTRACTION := $(BUILD)/signoff/lzd_top-extraction
# Rounds of the top's ECO at most, each timed on sign-off's extraction of the layout that the round before gave. The
# wires that the first round routes again can push a neighbour's slew over its limit (run signoff-9).
TOP_ECO_ROUNDS ?= 3

.PHONY: signoff-top top-extracted
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

top-extracted: $(LANE_FINAL_FILES) top-lane-views
	$(MAKE) --no-print-directory TOP_ECO=0 top-final
	@out=$(SIGNOFF_TOP_EXTRACTION); round=1; \
	while ! $(SIGNOFF) run signoff/lzd_top.toml -j $(SIGNOFF_TOP_JOBS) --only parasitics,electrical --out $$out; do \
	  if [ $$round -gt $(TOP_ECO_ROUNDS) ]; then \
	    echo "top eco: the extraction still fails after $(TOP_ECO_ROUNDS) rounds, sign-off judges the layout"; break; fi; \
	  if [ $$round -eq 1 ]; then \
	    $(MAKE) --no-print-directory TOP_ECO=1 TOP_ECO_SIGNOFF=$$out top-final || exit 1; \
	  else \
	    $(MAKE) --no-print-directory TOP_ECO=1 TOP_ECO_SIGNOFF=$$out top-eco-again || exit 1; \
	    $(MAKE) --no-print-directory TOP_ECO=1 top-final || exit 1; \
	  fi; \
	  out=$(SIGNOFF_TOP_EXTRACTION)-$$round; round=$$((round + 1)); \
	done

signoff-top: signoff-lane top-extracted
	$(SIGNOFF) run signoff/lzd_top.toml -j $(SIGNOFF_TOP_JOBS) --out $(BUILD)/signoff/lzd_top $(SIGNOFF_TOP_ARGS)
