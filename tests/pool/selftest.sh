#!/bin/sh
# tests/pool/run.sh must fail on pool RTL whose bank columns do not return independently or whose
# bank arbiter leaves round-robin order
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POOL_BUILD:-$root/build/bench/pool}/selftest
cd "$root" || exit 1
rm -rf "$build"
mkdir -p "$build"

# Copy of rtl/bank_pool.sv with one line replaced
plant() {
  case_name=$1
  script=$2
  sed "$script" rtl/bank_pool.sv > "$build/$case_name.sv"
  changed=$(diff rtl/bank_pool.sv "$build/$case_name.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "selftest: $case_name changed $changed lines of rtl/bank_pool.sv, not one"
    return 1
  fi
}

# The test must fail with the expected summary and name the cause
expect_fail() {
  case_name=$1
  summary=$2
  cause=$3
  log=$build/$case_name.log
  if POOL_RTL="$build/$case_name.sv" POOL_BUILD="$build/$case_name" sh tests/pool/run.sh \
      > "$log" 2>&1; then
    echo "selftest: $case_name passed the pool test"
    return 1
  fi
  if ! grep -q -E "^POOL FAIL: .* $summary" "$log" || ! grep -q -F "$cause" "$log"; then
    echo "selftest: $case_name failed without \"$summary\" and \"$cause\", see $log"
    return 1
  fi
  echo "selftest: $case_name fails as it must: $(grep -F "$cause" "$log" | head -1)"
}

# Column faults fail every opposite-column read pair and pass the 32 pairs read alone
columns='32 of 32 pairs and 0 of 192 opposite-column'

status=0

# One 2:1 select for all partitions, taken from any west-column return
plant shared_select \
  '/^      if (channel_valid\[0\]\[group\]) begin$/s/channel_valid\[0\]\[group\]/|channel_valid[0]/' \
  || status=1
expect_fail shared_select "$columns" ", expected " || status=1

# East-column returns dropped while any partition receives from the west column
plant dropped_return \
  '/^    assign load = channel_valid\[0\]\[group\] | channel_valid\[1\]\[group\];$/'\
's/| channel_valid\[1\]\[group\];/| (channel_valid[1][group] \& ~|channel_valid[0]);/' \
  || status=1
expect_fail dropped_return "$columns" "read data missing" || status=1

# East-column returns held one cycle behind a west-column return
cp rtl/bank_pool.sv "$build/held_return.sv"
if ! patch -s "$build/held_return.sv" tests/pool/held_return.patch \
    > "$build/held_return.patch.log" 2>&1; then
  echo "selftest: held_return.patch does not apply, see $build/held_return.patch.log"
  status=1
fi
expect_fail held_return "$columns" "round trip 8 cycles" || status=1

# Bank 2's priority also reloaded in idle cycles, so after an idle cycle its search starts at
# group 1. The return paths are untouched. After group 2 and an idle cycle, group 3 must be
# served before group 1.
plant stale_priority \
  '/^        if (granted) begin$/s/(granted)/(granted || bank == 2)/' \
  || status=1
expect_fail stale_priority \
  '32 of 32 pairs and 192 of 192 opposite-column read pairs at 7 cycles, [0-9]+ of 1056 arbitration' \
  'bank 2 idle 1 cycle after group 2, groups 1 3 at once: read order 1 (7 cycles) 3 (8 cycles), expected 3 (7 cycles) 1 (8 cycles)' \
  || status=1

if [ "$status" -eq 0 ]; then
  echo "POOL SELFTEST PASS"
else
  echo "POOL SELFTEST FAIL"
fi
exit "$status"
