#!/usr/bin/env bash
# scripts/handoff.sh must stop on a missing input and on an empty one, and scripts/pin_order.py
# on a partition whose first two pins are swapped
set -u
cd "$(dirname "$0")/../.."

results_root=${1:-build/flow/results/ihp-sg13g2}
BUILD=${HANDOFF_SELFTEST:-build/handoff_selftest}
rm -rf "$BUILD"
mkdir -p "$BUILD"
passed=0
failed=0

# expect NAME TEXT COMMAND...: the command must exit non-zero and print TEXT
expect_failure() {
  local name=$1 text=$2
  shift 2
  local status=0
  "$@" > "$BUILD/$name.log" 2>&1 || status=$?
  if [ $status -eq 0 ] || ! grep -qF -- "$text" "$BUILD/$name.log"; then
    echo "FAIL $name: expected a failure with '$text', exit status $status"
    tail -n 20 "$BUILD/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "ok   $name: $(grep -F -- "$text" "$BUILD/$name.log" | head -1)"
    passed=$((passed + 1))
  fi
}

# Copies of the results folders as links, one with a view taken away and one with a view emptied
for level in chan_group snowbell; do
  test -d "$results_root/$level/base" || { echo "FAIL: no results in $results_root/$level/base"; exit 1; }
done
for case in missing empty; do
  for level in chan_group snowbell; do
    mkdir -p "$BUILD/$case/$level"
    cp -rs "$(cd "$results_root/$level/base" && pwd)" "$BUILD/$case/$level/base"
  done
done
rm "$BUILD/missing/chan_group/base/chan_group_typ.lib"
rm "$BUILD/empty/snowbell/base/snowbell_fast.lib"
: > "$BUILD/empty/snowbell/base/snowbell_fast.lib"

expect_failure missing "chan_group_typ.lib is missing" \
  bash scripts/handoff.sh --results-root "$BUILD/missing" --out "$BUILD/missing_out"
expect_failure empty "snowbell_fast.lib is empty" \
  bash scripts/handoff.sh --results-root "$BUILD/empty" --out "$BUILD/empty_out"

# Pins in_valid and in_sop swapped on the partition's final database
openroad -no_init -exit -python tests/handoff/swap_pins.py "$results_root/chan_group/base/6_final.odb" \
  "$BUILD/swapped.odb" in_valid in_sop > "$BUILD/swap.log" 2>&1 \
  || { echo "FAIL: the swapped database was not written"; cat "$BUILD/swap.log"; exit 1; }
expect_failure pin_order "east edge out of order at position 1: in_sop" \
  openroad -no_init -exit -python scripts/pin_order.py chan_group "$BUILD/swapped.odb" "$BUILD/swapped_pins.csv"

rm -rf "$BUILD/missing" "$BUILD/empty" "$BUILD/swapped.odb"
echo "handoff selftest: $passed passed, $failed failed"
test $failed -eq 0
