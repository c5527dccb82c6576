#!/bin/sh
# scripts/power_breakdown.py on both levels' sign-off runs, and on planted faults that it must refuse
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

partition=build/signoff/chan_group
top=build/signoff/snowbell
build=build/power_breakdown/selftest
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "usage: $0 [--partition-out DIR] [--top-out DIR] [--build DIR]"
    exit 2
  fi
  case "$1" in
    --partition-out) partition=$2 ;;
    --top-out) top=$2 ;;
    --build) build=$2 ;;
    *) echo "usage: $0 [--partition-out DIR] [--top-out DIR] [--build DIR]"; exit 2 ;;
  esac
  shift 2
done
# The planted copies link back to these folders, so they are made absolute
case "$partition" in /*) ;; *) partition=$root/$partition ;; esac
case "$top" in /*) ;; *) top=$root/$top ;; esac
rm -rf "$build"
mkdir -p "$build"

# The breakdown must pass with its sum check
expect_pass() {
  case_name=$1
  shift
  if ! python3 scripts/power_breakdown.py "$@" > "$build/$case_name.txt" 2> "$build/$case_name.log"; then
    echo "selftest: FAIL $case_name: $(tail -1 "$build/$case_name.log")"
    return 1
  fi
  if ! grep -q '^The instance table adds up to .* limit 0.5 %)\.$' "$build/$case_name.txt"; then
    echo "selftest: FAIL $case_name passed without its sum check, see $build/$case_name.txt"
    return 1
  fi
  echo "selftest: $case_name passes: $(grep '^The instance table adds up to' "$build/$case_name.txt")"
}

# The breakdown must fail, and name the cause
expect_fail() {
  case_name=$1
  cause=$2
  shift 2
  if python3 scripts/power_breakdown.py "$@" > "$build/$case_name.txt" 2> "$build/$case_name.log"; then
    echo "selftest: FAIL $case_name passed the breakdown"
    return 1
  fi
  if ! grep -q -F "$cause" "$build/$case_name.log" || ! grep -q '^POWER BREAKDOWN FAIL' "$build/$case_name.log"; then
    echo "selftest: FAIL $case_name failed without \"$cause\", see $build/$case_name.log"
    return 1
  fi
  echo "selftest: $case_name fails as it must: $(grep '^POWER BREAKDOWN FAIL' "$build/$case_name.log")"
}

# A copy of the partition's folder, each file a link until a case replaces it
plant() {
  case_name=$1
  folder=$build/$case_name/chan_group
  mkdir -p "$folder/power" "$folder/layout"
  ln -s "$partition/report.json" "$folder/report.json"
  ln -s "$partition/power/instances.tsv" "$folder/power/instances.tsv"
  ln -s "$partition/layout/final.v" "$folder/layout/final.v"
}

status=0
for folder in "$partition" "$top"; do
  for file in report.json power/instances.tsv layout/final.v; do
    if [ ! -f "$folder/$file" ]; then
      echo "selftest: FAIL $folder/$file is missing, so the sign-off runs cannot be checked"
      echo "POWER SELFTEST FAIL"
      exit 1
    fi
  done
done

# Both levels as signed off
expect_pass signoff_chan_group "$partition" chan_group || status=1
expect_pass signoff_snowbell "$top" snowbell --partition "chan_group=$partition" || status=1

# Table cut short
plant truncated_table
rm "$folder/power/instances.tsv"
head -n 40000 "$partition/power/instances.tsv" > "$folder/power/instances.tsv"
expect_fail truncated_table "sum check: The instance table adds up to" "$folder" chan_group || status=1

# Report without the clock group
plant missing_clock_figure
rm "$folder/report.json"
python3 - "$partition/report.json" "$folder/report.json" <<'EOF'
import json
import sys

with open(sys.argv[1]) as source:
    report = json.load(source)
del report["figures"]["clock_power_mw"]
with open(sys.argv[2], "w") as target:
    json.dump(report, target)
EOF
expect_fail missing_clock_figure "has no figure clock_power_mw" "$folder" chan_group || status=1

# Table line with spaces for tabs
plant unreadable_line
rm "$folder/power/instances.tsv"
awk 'NR == 20000 { print "u_rrc.extra_q[0] sg13g2_sdfrbpq_1 1.0e-06 2.0e-06 1.0e-09 3.001e-06" } { print }' \
  "$partition/power/instances.tsv" > "$folder/power/instances.tsv"
expect_fail unreadable_line "instances.tsv:20000: cannot read" "$folder" chan_group || status=1

# Netlist connection without its comma: the first cell instance whose first connection ends its
# line loses that line's comma
plant unreadable_netlist
rm "$folder/layout/final.v"
awk '!done && /^ sg13g2_[a-z0-9_]+ [^ ]+ +\(\.[A-Za-z0-9_]+\([^()]*\),$/ { sub(/,$/, ""); done = 1 } { print }' \
  "$partition/layout/final.v" > "$folder/layout/final.v"
if [ "$(cmp -l "$partition/layout/final.v" "$folder/layout/final.v" 2> /dev/null | wc -l)" -eq 0 ]; then
  echo "selftest: FAIL unreadable_netlist could not be planted, no cell's first connection ends its line"
  status=1
else
  expect_fail unreadable_netlist "expected ',', found '.'" "$folder" chan_group || status=1
fi

# No netlist
plant missing_netlist
rm "$folder/layout/final.v"
expect_fail missing_netlist "cannot read netlist" "$folder" chan_group || status=1

if [ $status -eq 0 ]; then
  echo "POWER SELFTEST PASS: both levels pass and every planted fault fails"
else
  echo "POWER SELFTEST FAIL"
fi
exit $status
