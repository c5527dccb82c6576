#!/bin/sh
# Clock report of both levels at every corner and mode; exits non-zero on any failed run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: $0 [--top-out DIR] [--partition-out DIR] [--report DIR]"
  echo "          [--corners 'slow typ fast'] [--modes 'func shift'] [--levels 'snowbell chan_group']"
}

top_out=build/signoff/snowbell
partition_out=build/signoff/chan_group
report=build/clock
corners="slow typ fast"
modes="func shift"
levels="snowbell chan_group"

while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    usage
    exit 2
  fi
  case "$1" in
    --top-out) top_out=$2 ;;
    --partition-out) partition_out=$2 ;;
    --report) report=$2 ;;
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    --levels) levels=$2 ;;
    *) usage; exit 2 ;;
  esac
  shift 2
done

if ! command -v sta > /dev/null; then
  echo "CLOCK REPORT FAIL: sta is not installed"
  exit 1
fi
: "${PDK_ROOT:?PDK_ROOT is not set}"
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export PDK_ROOT PLATFORM_DIR

# Runs
runs=""
for level in $levels; do
  case "$level" in
    snowbell|chan_group) ;;
    *) echo "CLOCK REPORT FAIL: unknown level $level"; exit 1 ;;
  esac
  for mode in $modes; do
    case "$mode" in
      func|shift) ;;
      *) echo "CLOCK REPORT FAIL: unknown mode $mode"; exit 1 ;;
    esac
    for corner in $corners; do
      case "$corner" in
        slow|typ|fast) ;;
        *) echo "CLOCK REPORT FAIL: unknown corner $corner"; exit 1 ;;
      esac
      runs="$runs ${level}_${mode}_$corner"
    done
  done
done
if [ -z "$runs" ]; then
  echo "CLOCK REPORT FAIL: no run selected"
  exit 1
fi

mkdir -p "$report"
began=$(date +%s)

# One run: sta writes the report, and a result line goes beside it
run() {
  name=$1
  case "$name" in
    chan_group_*) level=chan_group ;;
    snowbell_*) level=snowbell ;;
  esac
  rest=${name#"${level}_"}
  mode=${rest%_*}
  corner=${rest#*_}
  case "$corner" in
    slow) extraction=slow_1p08V_125C ;;
    typ) extraction=typ_1p20V_25C ;;
    fast) extraction=fast_1p32V_m40C ;;
  esac
  rm -f "$report/$name.txt" "$report/$name.result"
  start=$(date +%s)
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_SDC=constraints/$level/$mode.sdc \
    CLOCK_REPORT=$report/$name.txt \
    TOP_NETLIST=$top_out/layout/final.v TOP_SPEF=$top_out/parasitics/$extraction.spef \
    PARTITION_NETLIST=$partition_out/layout/final.v PARTITION_SPEF=$partition_out/parasitics/$extraction.spef \
    sta -no_init -exit -threads 4 scripts/clock_report.tcl > "$report/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  verdict=$(grep -E '^clock report: (PASS|FAIL)' "$report/$name.txt" 2> /dev/null | tail -1)
  if [ -z "$verdict" ]; then
    verdict="clock report: FAIL (no verdict, sta exited with $status)"
  elif [ "$status" -ne 0 ] && [ "$verdict" = "clock report: PASS" ]; then
    verdict="clock report: FAIL (sta exited with $status after the verdict)"
  fi
  echo "$level $mode $corner: $verdict, $seconds s, see $report/$name.txt" > "$report/$name.result"
}

# Three sessions of four threads each run side by side, each taking every third run, so the
# whole stays within twelve threads. The top's runs come first in the list and are the long ones.
lanes=3
lane=0
while [ $lane -lt $lanes ]; do
  (
    index=0
    for name in $runs; do
      if [ $((index % lanes)) -eq $lane ]; then
        run "$name"
      fi
      index=$((index + 1))
    done
  ) &
  lane=$((lane + 1))
done
wait

# Summary
failed=""
count=0
for name in $runs; do
  count=$((count + 1))
  if [ -f "$report/$name.result" ]; then
    cat "$report/$name.result"
  else
    echo "$name: no result"
  fi
  grep '^FAIL' "$report/$name.txt" 2> /dev/null
  if ! grep -q ': clock report: PASS,' "$report/$name.result" 2> /dev/null; then
    failed="$failed $name"
  fi
done

echo "$count runs in $(($(date +%s) - began)) s"
if [ -n "$failed" ]; then
  echo "CLOCK REPORT FAIL: $(echo $failed | wc -w) of $count runs failed:$failed"
  exit 1
fi
echo "CLOCK REPORT PASS"
