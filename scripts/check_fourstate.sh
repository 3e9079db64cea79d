#!/bin/sh
# Four-state reset check
# Usage: scripts/check_fourstate.sh [--early]
# --early checks the control outputs from time zero, before the resets have acted,
# which must fail. CHECK_BUILD names the build folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECK_BUILD:-$root/build/checks/fourstate}
plusargs=""
for argument in "$@"; do
  case $argument in
    --early) plusargs="+early" ;;
    *) echo "check_fourstate: unknown argument $argument"; echo "FOURSTATE FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "check_fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}

# Find the tools and sources
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$root/tests/fourstate_tb.sv" ] || fail "no tests/fourstate_tb.sv"
[ -f "$root/rtl/fakeram7_64x256.sv" ] || fail "no SRAM model rtl/fakeram7_64x256.sv"
rtl=$(ls "$root"/rtl/*.sv 2>/dev/null)
[ -n "$rtl" ] || fail "no RTL in rtl/"
mkdir -p "$build" || fail "cannot create $build"
echo "check_fourstate: $(echo "$rtl" | wc -w) RTL files and tests/fourstate_tb.sv, building in $build"

# Build with Icarus
# Icarus warns on every constant select in an always_comb and on $error in always_ff, so
# those two messages are filtered and every other line of its output is shown.
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb $rtl "$root/tests/fourstate_tb.sv" \
  >"$build/build.log" 2>&1
status=$?
grep -v -e "sorry: constant selects in always_\* processes" -e "cannot be synthesized in an always_ff" \
  "$build/build.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Run the bench
echo "check_fourstate: running the bench${plusargs:+ with $plusargs}"
vvp -n "$build/fourstate.vvp" $plusargs >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# Judge the log
# The bench must end on its PASS line, and no line may report an error.
errors=$(grep -c -e "ERROR" -e "FAIL" "$build/run.log")
verdict=$(grep -e "^FOURSTATE " "$build/run.log" | tail -n 1)
[ "$errors" -eq 0 ] || fail "$errors error lines in the run"
[ "$verdict" = "FOURSTATE PASS" ] || fail "the bench did not end with FOURSTATE PASS"
echo "FOURSTATE PASS"
