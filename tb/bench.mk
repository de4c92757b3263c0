BENCH_DIR ?= build/tb
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.833
BENCH_JOBS ?= 4

BENCH_RUNS ?= workload latency capacity bottom split refill stall sublists reset_core reset_ring reset_both ring reset_capture

BENCH_RTL ?= rtl/gpifo_pkg.sv $(filter-out rtl/gpifo_pkg.sv,$(wildcard rtl/*.sv))
BENCH_CELLS ?= $(wildcard tb/cells/*.v)
BENCH_FILES ?= $(BENCH_RTL) $(BENCH_CELLS) model/gpifo_model.sv tb/gpifo_tb.sv

BENCH_BIN := $(BENCH_DIR)/verilator/gpifo_tb

.PHONY: bench bench-build bench-clean

bench-build: $(BENCH_BIN)

# Registers and memories start from random values, so every run also covers a random start state.
$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module gpifo_tb -Mdir $(BENCH_DIR)/verilator -o gpifo_tb \
	  $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  run_start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +verilator+rand+reset+2 \
	    +verilator+seed+$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  seconds=$$(awk -v a=$$run_start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	  printf '%-12s %s %5s s  %s\n' $$run $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "run time %.1f s\n", b - a }'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/logs $(BENCH_DIR)/verilator.log
