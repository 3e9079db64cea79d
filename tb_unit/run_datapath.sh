#!/usr/bin/env bash
# Factorization datapath unit tests
#
# Usage: tb_unit/run_datapath.sh [--corrupt MODULE]
# Builds in $DATAPATH_BUILD (default build/tb_unit/datapath). With --corrupt,
# one expected value of MODULE is wrong on purpose and the run must fail.
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${DATAPATH_BUILD:-$repo/build/tb_unit/datapath}
corrupt=""
if [ "${1:-}" = "--corrupt" ]; then
  corrupt=${2:?module name expected after --corrupt}
fi
modules="inv_sqrt row_scale diag_update offdiag_update"

mkdir -p "$build"

# Generate the vectors, and the table ROM when the generated one is not in rtl/ yet
table="$repo/rtl/inv_sqrt_table.sv"
table_option=""
if [ ! -f "$table" ]; then
  table="$build/inv_sqrt_table.sv"
  table_option="--table $table"
fi
echo "== generating vectors in $build/vectors"
if ! python3 "$repo/tb_unit/datapath_vectors.py" --out "$build/vectors" $table_option --corrupt "$corrupt"; then
  echo "vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "== table ROM: $table"

total_passed=0
total_failed=0
for module in $modules; do
  echo "== $module"
  sources="$repo/rtl/$module.sv $repo/rtl/carry_save_tree.sv"
  if [ "$module" = "inv_sqrt" ]; then
    sources="$sources $table"
  fi
  object="$build/obj_$module"
  log="$build/$module.log"
  if ! verilator --binary --timing -Wno-fatal --build-jobs 3 --Mdir "$object" --top-module "${module}_tb" \
       $sources "$repo/tb_unit/${module}_tb.sv" > "$build/${module}_build.log" 2>&1; then
    cat "$build/${module}_build.log"
    echo "$module: build failed"
    total_failed=$((total_failed + 1))
    continue
  fi
  count=$(awk -v name="$module" '$1 == name { print $2 }' "$build/vectors/counts.txt")
  "$object/V${module}_tb" +vectors="$build/vectors/$module.hex" +count="$count" > "$log" 2>&1
  status=$?
  cat "$log"
  line=$(grep -E "^$module: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "$module: no result line (exit status $status)"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=$(echo "$line" | awk '{ print $2 }')
  failed=$(echo "$line" | awk '{ print $4 }')
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
if [ "$total_failed" -ne 0 ]; then
  exit 1
fi
