#!/usr/bin/env bash
# Output path and register ring unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb_unit/back}
seed=${SEED:-1}

sources=(
  "$root/rtl/fakeram7_64x256.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_64x256.sv"
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/event_counter.sv"
  "$root/rtl/r_buf.sv"
  "$root/rtl/stream_out.sv"
  "$root/rtl/ring_node.sv"
  "$root/tb_unit/back_tb.sv"
)

# Check that every source is there
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing source: $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build
echo "building in $build"
mkdir -p "$build"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module back_tb --Mdir "$build" -o back_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Run with random power-up state, going on past assertion errors
echo "running with seed $seed"
set +e
"$build/back_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+error+limit+1000 "$@" 2>&1 \
  | tee "$build/run.log" | grep --line-buffered -vE '^- |^[0-9]+ passed, [0-9]+ failed$'
set -e

# Count the testbench summary and every assertion error
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no summary from the testbench"
  passed=0
  failed=1
else
  passed=${summary%% passed*}
  failed=${summary##*passed, }
  failed=${failed%% failed}
fi
assertions=$(grep -c 'Assertion failed' "$build/run.log" || true)
if (( assertions > 0 )); then
  echo "$assertions assertion errors in the RTL"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
