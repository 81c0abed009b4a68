# Coverage of the RTL under the top-level testbench

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
SIGNOFF ?= signoff
COVERAGE_OUT := $(BUILD)/coverage
COVERAGE_JOBS ?= 4
COVERAGE_LEVELS := lzd_top lzd_lane

.PHONY: coverage $(addprefix coverage-,$(COVERAGE_LEVELS))

coverage: $(addprefix coverage-,$(COVERAGE_LEVELS))

# Run sign-off's coverage check of a level, then count the branch arms that it lists as not reached
$(addprefix coverage-,$(COVERAGE_LEVELS)): coverage-%:
	@cd $(ROOT); \
	status=0; \
	$(SIGNOFF) run signoff/$*.toml -j $(COVERAGE_JOBS) --only coverage --out $(COVERAGE_OUT)/$* || status=$$?; \
	echo "coverage: $*, branch arms not reached by module"; \
	awk -F'\t' '{ count[$$2]++ } END { for (module in count) printf "  %-22s %3d\n", module, count[module] }' \
	  $(COVERAGE_OUT)/$*/coverage/uncovered.txt | sort; \
	exit $$status
