BENCH_DIR ?= build/tb
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.833
BENCH_JOBS ?= 4

# A run written first+second plays the second part after the first, as the sign-off bench does.
BENCH_SIGNOFF_RUNS := workload latency+order_backlog capacity+order_full bottom+refill_stall split+split_settle \
  refill+refill_bound stall+deq_rate sublists+order_narrow reset_core reset_ring+deq_rate_1024 reset_both ring+refill_queue

# Runs outside the sign-off list, each on the seed that showed its fault. A run written run@seed
# plays on that seed instead of BENCH_SEED.
BENCH_OWN_RUNS ?= stop_low@69

BENCH_RUNS ?= $(BENCH_SIGNOFF_RUNS) $(BENCH_OWN_RUNS)

# These runs hold flops inside the design, which the sign-off bench may not do, so they
# run under a wrapper top and are left out of the sign-off command's run list.
BENCH_CAPTURE_RUNS ?= reset_capture

BENCH_RTL ?= rtl/gpifo_pkg.sv $(filter-out rtl/gpifo_pkg.sv,$(wildcard rtl/*.sv))
BENCH_CELLS ?= $(wildcard tb/cells/*.v)
BENCH_FILES ?= $(BENCH_RTL) $(BENCH_CELLS) model/gpifo_model.sv tb/gpifo_tb.sv

BENCH_CAPTURE_FILES ?= $(BENCH_FILES) tb/gpifo_capture_top.sv

BENCH_BIN := $(BENCH_DIR)/verilator/gpifo_tb
BENCH_CAPTURE_BIN := $(BENCH_DIR)/verilator_capture/gpifo_capture_top

# Each entry is a run and the binary that runs it.
BENCH_LIST := $(foreach run,$(BENCH_RUNS),$(run):$(BENCH_BIN)) \
  $(foreach run,$(BENCH_CAPTURE_RUNS),$(run):$(BENCH_CAPTURE_BIN))

VERILATOR_BENCH := verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build bench-clean bench-176 bench-own

bench-build: $(BENCH_BIN) $(BENCH_CAPTURE_BIN)

# Registers and memories start from random values, so every run also covers a random start state.
$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR_BENCH) --top-module gpifo_tb -Mdir $(BENCH_DIR)/verilator -o gpifo_tb \
	  $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

$(BENCH_CAPTURE_BIN): $(BENCH_CAPTURE_FILES)
	@mkdir -p $(BENCH_DIR)/verilator_capture
	$(VERILATOR_BENCH) --top-module gpifo_capture_top -Mdir $(BENCH_DIR)/verilator_capture -o gpifo_capture_top \
	  $(BENCH_CAPTURE_FILES) > $(BENCH_DIR)/verilator_capture.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator_capture.log; exit 1)

bench: $(if $(BENCH_RUNS),$(BENCH_BIN)) $(if $(BENCH_CAPTURE_RUNS),$(BENCH_CAPTURE_BIN))
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for entry in $(BENCH_LIST); do \
	  name=$${entry%%:*}; \
	  run=$${name%@*}; seed=$(BENCH_SEED); \
	  case $$name in *@*) seed=$${name#*@};; esac; \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  run_start=$$(date +%s.%N); \
	  parts="+test=$${run%%+*}"; \
	  case $$run in *+*) parts="$$parts +then=$${run#*+}";; esac; \
	  timeout 120 $${entry#*:} $$parts +seed=$$seed +verilator+rand+reset+2 \
	    +verilator+seed+$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  seconds=$$(awk -v a=$$run_start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	  printf '%-24s %s %5s s  %s\n' $$name $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "run time %.1f s\n", b - a }'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-own:
	$(MAKE) -f tb/bench.mk bench BENCH_RUNS="$(BENCH_OWN_RUNS)"

# The widest array of the accepted range, built from a copy of the package with only SUBLISTS changed
BENCH_WIDE_SUBLISTS := 176
BENCH_WIDE_DIR ?= $(BENCH_DIR)/sublists_$(BENCH_WIDE_SUBLISTS)
BENCH_WIDE_RUNS ?= fill_low fill_pair fill_flat order_fall
BENCH_WIDE_PACKAGE := $(BENCH_WIDE_DIR)/gpifo_pkg.sv

$(BENCH_WIDE_PACKAGE): $(firstword $(BENCH_RTL))
	@mkdir -p $(BENCH_WIDE_DIR)
	sed 's/^\( *localparam int SUBLISTS = \)[0-9]*;/\1$(BENCH_WIDE_SUBLISTS);/' $< > $@
	grep -q 'localparam int SUBLISTS = $(BENCH_WIDE_SUBLISTS);' $@

bench-176: $(BENCH_WIDE_PACKAGE)
	$(MAKE) -f tb/bench.mk bench BENCH_DIR=$(BENCH_WIDE_DIR) BENCH_RUNS="$(BENCH_WIDE_RUNS)" \
	  BENCH_RTL="$(BENCH_WIDE_PACKAGE) $(wordlist 2,$(words $(BENCH_RTL)),$(BENCH_RTL))"

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/verilator_capture $(BENCH_DIR)/logs \
	  $(BENCH_DIR)/verilator.log $(BENCH_DIR)/verilator_capture.log

