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
-include tb/bench.mk
-include checks/checks.mk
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

cases:
	$(PYTHON) model/make_cases.py

unit: unit-decoder unit-lane unit-top
