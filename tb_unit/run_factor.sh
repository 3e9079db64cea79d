#!/usr/bin/env bash
# Factor unit test at 6, 7 and 8 contexts
#
# Usage: tb_unit/run_factor.sh [--inject]
#   --inject  corrupts one expected R word, so every run must fail
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FACTOR_WORK:-$root/build/tb_unit/factor}
corrupt=0
if [ "${1:-}" = "--inject" ]; then
  corrupt=1
fi
mkdir -p "$work"
passed=0
failed=0

# Write the vectors from the reference model
echo "run_factor: writing vectors"
if ! python3 - "$root/model" "$work" <<'EOF'
import random
import sys

sys.path.insert(0, sys.argv[1])
import qrd_model as m

work = sys.argv[2]
rng = random.Random(7)


def from_h(h, noise):
    return m.gram_word(m.gram(h, noise))


def random_h(scale):
    return [[(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(4)] for _ in range(4)]


def random_raw():
    # Not positive definite, so pivots go negative and sums saturate
    word = rng.randint(0, 32767)
    for c in range(1, 4):
        word |= m.to_unsigned(rng.randint(-32767, 32767), 16) << (16 * c)
    for n in range(6):
        re = rng.randint(-32767, 32767)
        im = rng.randint(-32767, 32767)
        word |= (m.to_unsigned(re, 16) | m.to_unsigned(im, 16) << 16) << (64 + 32 * n)
    return word


def diagonal(values):
    word = 0
    for c, v in enumerate(values):
        word |= v << (16 * c)
    return word


placeholder = 1 << 15
directed = [
    diagonal([3 * 512, 6 * 512, 3 * 512, 6 * 512]),
    diagonal([640, 640, 256, 1280]),
    diagonal([0, 0, 0, 0]),
    from_h([[(-2048, 0), (0, 512), (100, -50), (7, 9)] for _ in range(4)], 300),
    from_h([[(0, 512), (-2048, 0), (100, -50), (7, 9)] for _ in range(4)], 300),
    from_h([[(-2048, -2048)] * 4 for _ in range(4)], 65535),
    placeholder,
    placeholder,
]


def tone_list(count):
    words = list(directed)
    while len(words) < count:
        kind = rng.random()
        if kind < 0.05:
            words.append(placeholder)
        elif kind < 0.25:
            words.append(random_raw())
        elif kind < 0.35:
            words.append(from_h(random_h(2048), rng.randint(0, 65535)))
        else:
            words.append(from_h(random_h(rng.choice([64, 256, 1024])), rng.randint(0, 2000)))
    return words


for name, count in (("random", 700), ("sustained", 700), ("stall", 700)):
    with open(f"{work}/{name}.vec", "w") as out:
        for word in tone_list(count):
            f = m.factor(m.gram_from_word(word))
            out.write(f"{word:064x} {f.word:064x} {int(f.saturated)} {f.clamps}\n")
print(f"run_factor: vectors in {work}")
EOF
then
  echo "run_factor: vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=(
  "$root/rtl/clock_gate.sv"
  "$root/rtl/inv_sqrt_table.sv"
  "$root/rtl/inv_sqrt.sv"
  "$root/rtl/carry_save_tree.sv"
  "$root/rtl/row_scale.sv"
  "$root/rtl/diag_update.sv"
  "$root/rtl/offdiag_update.sv"
  "$root/rtl/pivot_select.sv"
  "$root/rtl/ctx_rf.sv"
  "$root/rtl/factor.sv"
  "$root/tb_unit/factor_tb.sv"
)

expected_rate() {
  python3 -c "print(f'{80 / $1:.2f}')"
}

for contexts in 6 7 8; do
  build="$work/obj_$contexts"
  echo "run_factor: building CONTEXTS=$contexts"
  if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
       -GCONTEXTS="$contexts" --top-module factor_tb -Mdir "$build" "${sources[@]}" \
       > "$work/build_$contexts.log" 2>&1; then
    echo "run_factor: build failed, see $work/build_$contexts.log"
    failed=$((failed + 3))
    continue
  fi
  for mode in random sustained stall; do
    log="$work/run_${contexts}_$mode.log"
    "$build/Vfactor_tb" +vectors="$work/$mode.vec" +mode="$mode" +seed="$contexts" +corrupt="$corrupt" > "$log" 2>&1
    result=$(grep '^RESULT' "$log" | tail -n 1)
    rate=$(grep '^RATE' "$log" | tail -n 1 | awk '{print $3}')
    verdict=fail
    if [ -n "$result" ] && echo "$result" | grep -q 'errors=0$' && ! grep -q '%Error\|Assertion failed\|ERROR' "$log"; then
      verdict=pass
    fi
    if [ "$mode" = sustained ] && [ "$verdict" = pass ]; then
      limit=$(expected_rate "$contexts")
      if [ -z "$rate" ] || ! python3 -c "import sys; sys.exit(0 if $rate <= $limit + 0.05 else 1)"; then
        verdict=fail
      fi
      echo "run_factor: CONTEXTS=$contexts sustained ${rate:-none} cycles a tone (expected $limit)"
    fi
    echo "run_factor: CONTEXTS=$contexts $mode: ${result:-no result} -> $verdict"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -m 5 'ERROR\|%Error\|Assertion' "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
