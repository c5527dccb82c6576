#!/bin/sh
# The clock report must fail on a missing SPEF and on a bank clock slew over its limit
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

top_out=build/signoff/snowbell
partition_out=build/signoff/chan_group
build=build/clock/test
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "usage: $0 [--top-out DIR] [--partition-out DIR] [--report DIR]"
    exit 2
  fi
  case "$1" in
    --top-out) top_out=$2 ;;
    --partition-out) partition_out=$2 ;;
    --report) build=$2 ;;
    *) echo "usage: $0 [--top-out DIR] [--partition-out DIR] [--report DIR]"; exit 2 ;;
  esac
  shift 2
done
case "$top_out" in
  /*) ;;
  *) top_out=$root/$top_out ;;
esac
rm -rf "$build"
mkdir -p "$build"

# The run must fail, with the expected line in its report
expect_fail() {
  case_name=$1
  pattern=$2
  shift 2
  if scripts/clock_report.sh --report "$build/$case_name" --partition-out "$partition_out" \
      --levels snowbell --corners slow --modes func "$@" > "$build/$case_name.log" 2>&1; then
    echo "selftest: $case_name passed the clock report"
    return 1
  fi
  if ! grep -q '^CLOCK REPORT FAIL' "$build/$case_name.log" \
      || ! grep -q -E "$pattern" "$build/$case_name/snowbell_func_slow.txt"; then
    echo "selftest: $case_name failed without a line matching \"$pattern\", see $build/$case_name.log"
    return 1
  fi
  echo "selftest: $case_name fails as it must: $(grep -E "$pattern" "$build/$case_name/snowbell_func_slow.txt" | head -1)"
}

status=0

# Top output without its slow SPEF
missing=$build/missing_spef_out
mkdir -p "$missing/layout" "$missing/parasitics"
ln -s "$top_out/layout/final.v" "$missing/layout/final.v"
for extraction in typ_1p20V_25C fast_1p32V_m40C; do
  ln -s "$top_out/parasitics/$extraction.spef" "$missing/parasitics/$extraction.spef"
done
expect_fail missing_spef '^clock report: FAIL \(missing .*missing_spef_out/parasitics/slow_1p08V_125C\.spef' \
  --top-out "$missing" || status=1

# A bank clock slew limit that no tree meets
(
  BANK_CLOCK_SLEW_LIMIT=0.001
  export BANK_CLOCK_SLEW_LIMIT
  expect_fail bank_slew '^FAIL bank clock slew [0-9.]+ at u_pool\.u_bank[0-7]\.u_macro/A_CLK over 0\.001$' \
    --top-out "$top_out"
) || status=1

if [ $status -eq 0 ]; then
  echo "CLOCK SELFTEST PASS: the clock report failed on both bad inputs"
else
  echo "CLOCK SELFTEST FAIL"
fi
exit $status
