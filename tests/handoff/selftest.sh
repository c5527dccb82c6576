#!/usr/bin/env bash
# scripts/handoff.sh must stop on a missing input and on an empty one, scripts/pin_order.py on a
# partition whose first two pins are swapped, and scripts/handoff_sdc.tcl on written constraints
# that lose a port's budget, source a file or change a clock
set -u
cd "$(dirname "$0")/../.."

results_root=${1:-build/flow/results/ihp-sg13g2}
signoff_root=${2:-build/signoff}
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

# The partition's func constraints, written and then spoilt three ways
sdc_session() {
  ACTION=$1 LEVEL=chan_group MODE=func DATABASE=$results_root/chan_group/base/6_final.odb \
    SPEF=$signoff_root/chan_group/parasitics/slow_1p08V_125C.spef OUTPUT=$2 SLACK_FILE=$BUILD/func.slack \
    PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2} \
    openroad -no_init -exit -threads 4 scripts/handoff_sdc.tcl
}
sdc_session write "$BUILD/func.sdc" > "$BUILD/sdc_write.log" 2>&1
if ! grep -q "^handoff sdc: chan_group func written" "$BUILD/sdc_write.log"; then
  echo "FAIL: the partition's func constraints were not written"
  tail -n 20 "$BUILD/sdc_write.log"
  exit 1
fi
grep -v 'get_ports {in_valid}\]$' "$BUILD/func.sdc" > "$BUILD/unbudgeted.sdc"
{ echo "source /opt/signoff/sdc.tcl"; cat "$BUILD/func.sdc"; } > "$BUILD/sourcing.sdc"
sed 's/^create_clock -name clk -period 8.6950 /create_clock -name clk -period 8.0000 /' "$BUILD/func.sdc" > "$BUILD/clock.sdc"
expect_failure sdc_budget "no budget for 1 ports: in_valid" sdc_session verify "$BUILD/unbudgeted.sdc"
expect_failure sdc_source "still holds" sdc_session verify "$BUILD/sourcing.sdc"
expect_failure sdc_clock "the written SDC gives" sdc_session verify "$BUILD/clock.sdc"

rm -rf "$BUILD/missing" "$BUILD/empty" "$BUILD/swapped.odb"
echo "handoff selftest: $passed passed, $failed failed"
test $failed -eq 0
