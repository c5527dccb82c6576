#!/bin/sh
# tests/pool/run.sh must fail on pool RTL whose bank columns do not return independently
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

# The test must fail on every opposite-column read pair, name the cause, and still pass the
# 32 partition-bank pairs read alone
expect_fail() {
  case_name=$1
  cause=$2
  log=$build/$case_name.log
  if POOL_RTL="$build/$case_name.sv" POOL_BUILD="$build/$case_name" sh tests/pool/run.sh \
      > "$log" 2>&1; then
    echo "selftest: $case_name passed the pool test"
    return 1
  fi
  if ! grep -q '^POOL FAIL: .* 32 of 32 pairs and 0 of 192 opposite-column' "$log" \
      || ! grep -q -F "$cause" "$log"; then
    echo "selftest: $case_name failed without \"$cause\", see $log"
    return 1
  fi
  echo "selftest: $case_name fails as it must: $(grep -F "$cause" "$log" | head -1)"
}

status=0

# One 2:1 select for all partitions, taken from any west-column return
plant shared_select \
  '/^      if (channel_valid\[0\]\[group\]) begin$/s/channel_valid\[0\]\[group\]/|channel_valid[0]/' \
  || status=1
expect_fail shared_select ", expected " || status=1

# East-column returns dropped while any partition receives from the west column
plant dropped_return \
  '/^    assign load = channel_valid\[0\]\[group\] | channel_valid\[1\]\[group\];$/'\
's/| channel_valid\[1\]\[group\];/| (channel_valid[1][group] \& ~|channel_valid[0]);/' \
  || status=1
expect_fail dropped_return "read data missing" || status=1

# East-column returns held one cycle behind a west-column return
cp rtl/bank_pool.sv "$build/held_return.sv"
if ! patch -s "$build/held_return.sv" tests/pool/held_return.patch \
    > "$build/held_return.patch.log" 2>&1; then
  echo "selftest: held_return.patch does not apply, see $build/held_return.patch.log"
  status=1
fi
expect_fail held_return "round trip 8 cycles" || status=1

if [ "$status" -eq 0 ]; then
  echo "POOL SELFTEST PASS"
else
  echo "POOL SELFTEST FAIL"
fi
exit "$status"
