include tb/bench.mk

SIM_DIR ?= $(BENCH_DIR)/poppy
SIM_OPTIONS ?= --threads 2 --build-threads 2
# The bench runs with the design in two states from a random start, as in Verilator.
# Unknowns after reset are the job of sim-xcheck.
SIM_BENCH_OPTIONS ?= --two-state=random:$(BENCH_SEED) --two-state-module gpifo_top

.PHONY: sim-bench sim-xcheck

$(SIM_DIR)/bench.f: $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

$(SIM_DIR)/capture.f: $(BENCH_CAPTURE_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_CAPTURE_FILES) > $@

$(SIM_DIR)/xcheck.f: $(BENCH_RTL) $(BENCH_CELLS) tb/gpifo_xcheck_tb.sv
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) tb/gpifo_xcheck_tb.sv > $@

# Each entry is a run, its file list and its top.
SIM_LIST := $(foreach run,$(BENCH_RUNS),$(run):bench:gpifo_tb) \
  $(foreach run,$(BENCH_CAPTURE_RUNS),$(run):capture:gpifo_capture_top)

sim-bench: $(SIM_DIR)/bench.f $(SIM_DIR)/capture.f
	@passed=0; failed=0; \
	for entry in $(SIM_LIST); do \
	  run=$${entry%%:*}; top=$${entry##*:}; files=$${entry#*:}; files=$${files%%:*}; \
	  log=$(SIM_DIR)/$$run.log; \
	  parts="+test=$${run%%+*}"; \
	  case $$run in *+*) parts="$$parts +then=$${run#*+}";; esac; \
	  timeout 1200 poppy sim $(SIM_OPTIONS) $(SIM_BENCH_OPTIONS) -f $(SIM_DIR)/$$files.f --top $$top --seed $(BENCH_SEED) \
	    $$parts +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^$$' $$log | grep -v '^poppy: ' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-24s %s %s\n' $$run $$result "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-xcheck: $(SIM_DIR)/xcheck.f
	timeout 600 poppy sim $(SIM_OPTIONS) -f $(SIM_DIR)/xcheck.f --top gpifo_xcheck_tb --seed $(BENCH_SEED) > $(SIM_DIR)/xcheck.log 2>&1; \
	status=$$?; tail -5 $(SIM_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^$$' $(SIM_DIR)/xcheck.log | grep -v '^poppy: ' | tail -1)" = "BENCH PASS" ]
