#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 40 "$LOGS/$name.log"
  fi
}

# DISK, LOCK, DESIGN AND BENCH
step disk scripts/check_disk.sh 25
step lock signoff lock
step bench_top signoff run signoff/gpifo_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_bench
step bench_part signoff run signoff/gpifo_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_part_bench
step xcheck make sim-xcheck
# Runs that force flops inside the design, and runs on seeds of their own, stay out of the
# sign-off bench.
step bench_own make -f tb/bench.mk bench-own BENCH_DIR=build/tb BENCH_JOBS=$THREADS

# PARTITION LAYOUT
step flow_part make LEVEL=gpifo_part THREADS=$THREADS eco abstract picture final
step floorplan_part make LEVEL=gpifo_part check_floorplan
step early_part make LEVEL=gpifo_part early
step slack_part tclsh scripts/check_slack.tcl gpifo_part eco
step drc_part tclsh scripts/check_route.tcl gpifo_part eco
step equivalence_part make LEVEL=gpifo_part THREADS=$THREADS equivalence

# TOP LAYOUT
step flow_top make LEVEL=gpifo_top THREADS=$THREADS eco picture final
step floorplan_top make LEVEL=gpifo_top check_top_floorplan
step early_top make LEVEL=gpifo_top early
step slack_top tclsh scripts/check_slack.tcl gpifo_top eco
step drc_top tclsh scripts/check_route.tcl gpifo_top eco
step equivalence_top make LEVEL=gpifo_top THREADS=$THREADS equivalence

# BOTH LEVELS
step scan_shift make THREADS=$THREADS scan_shift
step flat_timing make THREADS=$THREADS flat_timing
step clock_report make THREADS=$THREADS clock_report

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
