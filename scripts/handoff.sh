#!/usr/bin/env bash
# Hand-off package of both levels, from the final databases and the sign-off runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: $0 [--results-root DIR] [--signoff-root DIR] [--flat DIR] [--clock DIR] [--out DIR] [--record FILE]"
}

results_root=build/flow/results/ihp-sg13g2
signoff_root=build/signoff
flat=build/flat
clock=build/clock
out=build/handoff
record=runs/signoff.csv
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    usage
    exit 2
  fi
  case "$1" in
    --results-root) results_root=$2 ;;
    --signoff-root) signoff_root=$2 ;;
    --flat) flat=$2 ;;
    --clock) clock=$2 ;;
    --out) out=$2 ;;
    --record) record=$2 ;;
    *) usage; exit 2 ;;
  esac
  shift 2
done

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

: "${PDK_ROOT:?PDK_ROOT is not set}"
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
KIT_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO=RM_IHPSG13_1P_512x32_c2_bm_bist
for tool in openroad git sha256sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

levels="chan_group snowbell"
corners="slow typ fast"
modes="func shift"
declare -A extraction=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

# Items, as source and name in the package
items=()
for level in $levels; do
  results=$results_root/$level/base
  signoff=$signoff_root/$level
  items+=("$results/6_final_filled.gds $level/$level.gds")
  items+=("$results/$level.lef $level/$level.lef")
  for corner in $corners; do
    items+=("$results/${level}_$corner.lib $level/${level}_$corner.lib")
    items+=("$signoff/parasitics/${extraction[$corner]}.spef $level/${level}_$corner.spef")
    for mode in $modes; do
      items+=("$clock/${level}_${mode}_$corner.txt $level/clock/${level}_${mode}_$corner.txt")
    done
  done
  items+=("$results/${level}_antenna.txt $level/${level}_antenna.txt")
  # Sign-off's export of the final database, whose names the SPEF files use
  items+=("$signoff/layout/final.v $level/$level.v")
  items+=("$signoff/report.json $level/signoff_report.json")
done
for mode in $modes; do
  for corner in slow fast; do
    items+=("$flat/${mode}_$corner.log snowbell/flat/${mode}_$corner.log")
  done
done
items+=("$record signoff_record.csv")

# Every input present and not empty, before anything is written
problems=0
for item in "${items[@]}"; do
  read -r source name <<< "$item"
  if [ ! -e "$source" ]; then
    echo "handoff: $source is missing (for $name)"
    problems=$((problems + 1))
  elif [ ! -s "$source" ]; then
    echo "handoff: $source is empty (for $name)"
    problems=$((problems + 1))
  fi
done
[ $problems -eq 0 ] || fail "$problems inputs missing or empty"

# Flat timing reports must hold their tables
for mode in $modes; do
  for corner in slow fast; do
    log=$flat/${mode}_$corner.log
    sections=("Whole design, $mode, $corner" "flat timing: PASS")
    if [ "$mode" = func ]; then
      sections+=("Pool stages, worst setup slack (ns), $mode, $corner" "Pool stages, worst hold slack (ns), $mode, $corner"
        "Partition port budgets, worst slack inside the partition (ns), $mode, $corner")
    fi
    for section in "${sections[@]}"; do
      grep -qF -- "$section" "$log" || fail "$log has no '$section'"
    done
    if [ "$mode" = func ]; then
      pairs=$(grep -cE '^  g[0-3] b[0-7] ' "$log")
      [ "$pairs" -eq 64 ] || fail "$log has $pairs pool-stage rows, 64 expected (32 pairs, setup and hold)"
      grep -qE '^  port +side +u_group0 +u_group1 +u_group2 +u_group3$' "$log" \
        || fail "$log has no port table of the four copies"
    fi
  done
done
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      report=$clock/${level}_${mode}_$corner.txt
      grep -q "^clock report: PASS" "$report" || fail "$report does not end in a pass"
    done
  done
done

rm -rf "$out"
mkdir -p "$out"
for item in "${items[@]}"; do
  read -r source name <<< "$item"
  mkdir -p "$out/$(dirname "$name")"
  cp "$source" "$out/$name" || fail "can't copy $source"
done

# Mode constraints, each written on the final database and read back alone
for level in $levels; do
  results=$results_root/$level/base
  for mode in $modes; do
    for action in write verify; do
      log=$out/$level/${level}_$mode.sdc.$action.log
      ACTION=$action LEVEL=$level MODE=$mode DATABASE=$results/6_final.odb \
        SPEF=$signoff_root/$level/parasitics/${extraction[slow]}.spef OUTPUT=$out/$level/${level}_$mode.sdc \
        SLACK_FILE=$out/$level/${level}_$mode.slack PLATFORM_DIR=$PLATFORM_DIR KIT_SRAM=$KIT_SRAM \
        BANK_MACRO=$BANK_MACRO PARTITION_VIEWS=$results_root/chan_group/base \
        openroad -no_init -exit -threads 4 scripts/handoff_sdc.tcl > "$log" 2>&1
      grep -E '^handoff sdc: ' "$log" | tail -1
      if [ "$action" = write ]; then
        grep -q "^handoff sdc: $level $mode written" "$log" || fail "the $mode constraints of $level were not written, see $log"
      else
        grep -q "^handoff sdc: PASS $level $mode" "$log" || fail "the written $mode constraints of $level differ, see $log"
      fi
      rm -f "$log"
    done
    rm -f "$out/$level/${level}_$mode.slack"
  done
done

# Pin order, read from the final database
for level in $levels; do
  log=$out/$level/pin_order.log
  openroad -no_init -exit -python scripts/pin_order.py $level $results_root/$level/base/6_final.odb \
    "$out/$level/${level}_pins.csv" > "$log" 2>&1
  grep '^pin order: ' "$log"
  grep -q "^pin order: PASS $level" "$log" || fail "the pin order of $level differs from the frozen one"
  rm -f "$log"
done

# Contents and pairing
cat > "$out/README.txt" << 'EOF'
Snowbell-QAM hand-off package

Each level (chan_group, the channel-group partition, and snowbell, the top) has:
  LEVEL.gds                 final layout with metal and active fill
  LEVEL.lef                 abstract, whose signal pins carry antenna gate and diffusion areas
  LEVEL_antenna.txt         the same antenna figures as a table
  LEVEL.v                   netlist of the final layout, with the names that the SPEF files use
  LEVEL_CORNER.lib          timing views at slow (1.08 V, 125 C), typ (1.20 V, 25 C), fast (1.32 V, -40 C)
  LEVEL_CORNER.spef         parasitics that sign-off timed at the same corner
  LEVEL_func.sdc            functional mode constraints
  LEVEL_shift.sdc           scan shift constraints
  LEVEL_pins.csv            pin order read from the final database (edge, position, pin, layer, centre)
  clock/                    clock reports at every corner and mode
  signoff_report.json       the level's sign-off run
snowbell also has flat/, the flat timing of both levels in func and shift at slow and fast.

Pair LEVEL_slow.spef with LEVEL_slow.lib and the kit's slow Liberty, and so on for typ and fast.
The SDC files are self-contained. Port budgets are set against a reference pin, the register
whose clock arrival is nearest the mean of the level's registers, so they follow the clock tree
at every corner. Read them with the clock propagated.
MANIFEST.txt gives the size and SHA-256 of every file and the commit they were built from.
EOF

# Manifest
commit=$(git rev-parse HEAD 2>/dev/null) || fail "not in a git checkout"
state=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  state="with uncommitted changes"
fi
{
  echo "Snowbell-QAM hand-off package"
  echo "commit $commit ($state)"
  echo "written $(date -u '+%Y-%m-%d %H:%M UTC')"
  for level in $levels; do
    python3 - "$out/$level/signoff_report.json" << 'EOF' || exit 1
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"sign-off {report['name']}: {report['verdict']}, signoff {report['version']}, release run {report['release']}")
EOF
  done
  echo "run record: signoff_record.csv"
  echo
  echo "bytes sha256 file"
  (cd "$out" && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort | while read -r file; do
    echo "$(stat -c %s "$file") $(sha256sum "$file" | cut -d' ' -f1) $file"
  done)
} > "$out/MANIFEST.txt" || fail "manifest not written"

empty=$(find "$out" -type f -empty)
[ -z "$empty" ] || fail "empty files in the package: $empty"
count=$(find "$out" -type f | wc -l)
echo "HANDOFF PASS: $count files in $out, commit $commit ($state)"
