#!/bin/sh
# Build the top-level testbench with Verilator and run every run of it.
# Usage: tb/run_bench.sh [RUN ...], where RUN is a plusargs entry such as "+test=ring".
# With no RUN it runs design.json's runs and then +test=counter_stop, which is left out of the
# time limit. That run deposits into the counter registers, so it is built only on the RTL.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
limit_seconds=40

runs_default='+test=workload
+test=directed
+test=framing
+test=backpressure +seed=1
+test=backpressure +seed=2
+test=full
+test=core_reset
+test=ring_reset
+test=enable
+test=ring
+test=snapshot'
run_deposit='+test=counter_stop'

# choose the design files: RTL_FILES (a netlist, for example), design.json's list, or every file in rtl/
cd "$root" || exit 2
defines=-DQRD_COUNTER_DEPOSIT
if [ -n "${RTL_FILES:-}" ]; then
  rtl=$RTL_FILES
  defines=""
  run_deposit=""
elif [ -f design.json ]; then
  # macros are simulated with their behavioural models in rtl/
  rtl=$(python3 -c '
import json, os
design = json.load(open("design.json"))
models = ["rtl/%s.sv" % name for name in design["macros"] if os.path.exists("rtl/%s.sv" % name)]
print(" ".join(models + design["files"]))') || exit 2
else
  rtl=$(ls rtl/*.sv)
fi
period=0.941

# build
echo "building the testbench in $build"
mkdir -p "$build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j 2 --top-module orinoco_qrd_tb -Itb $defines \
    $rtl tb/orinoco_qrd_tb.sv --Mdir "$build" -o orinoco_qrd_tb >"$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "build done"

# run
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs="$runs_default
$run_deposit"
fi
passed=0
failed=0
total=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/orinoco_qrd_tb" $plusargs "+period_ns=$period" >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $# -gt 0 ] || [ "$plusargs" != "$run_deposit" ]; then
    total=$(echo "$total + $seconds" | bc)
  fi

  # pass only on a clean exit whose last own line is BENCH PASS
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=FAIL
  fi
  grep '^FIGURE ' "$log" | sed "s/^/  /"
  printf 'run %-26s %s %7.2f s\n' "$name" "$verdict" "$seconds"
  if [ $verdict = FAIL ]; then
    grep -E '^ERROR|%Error|Assertion|watchdog' "$log" | head -10 | sed 's/^/  /'
    echo "  log: $log"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done <<EOF_RUNS
$runs
EOF_RUNS

# every run together must stay within the time limit
printf 'all runs took %.2f s (limit %d s)\n' "$total" "$limit_seconds"
if [ $# -eq 0 ] && [ "$(echo "$total > $limit_seconds" | bc)" -eq 1 ]; then
  echo "the runs exceed the time limit"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
