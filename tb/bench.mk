# Top-level testbench

BENCH_DIR := $(BUILD)/tb
BENCH_BIN := $(BENCH_DIR)/obj/lzd_tb
BENCH_JOBS ?= 4
BENCH_RTL := rtl/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES := tb/lzd_tb_pkg.sv tb/lzd_stream_source.sv tb/lzd_stream_sink.sv tb/lzd_axil_master.sv tb/lzd_tb.sv
BENCH_RUNS := $(shell sed -n 's/^+test=\([a-z_]*\).*/\1/p' tb/runs.txt)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

# build the bench the way sign-off does, with warnings kept as warnings
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs $(BENCH_JOBS) -j $(BENCH_JOBS) \
	  -Mdir $(BENCH_DIR)/obj --top-module lzd_tb -o lzd_tb $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

bench: $(addprefix bench-,$(BENCH_RUNS))

# run one line of tb/runs.txt from the repository root; it passes when its last line, ahead of the
# simulator's own closing report, is BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	@args="$$(grep -E '^\+test=$*( |$$)' tb/runs.txt)"; \
	log=$(BENCH_DIR)/runs/$*.log; \
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $$args +period_ns=1.25 > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	  printf 'bench %-14s PASS %6.1f s\n' $* $$seconds; \
	else \
	  printf 'bench %-14s FAIL %6.1f s, see %s\n' $* $$seconds $$log; grep -m 10 'BENCH FAIL' $$log; exit 1; \
	fi
