#!/usr/bin/env bash
# The kit's density deck must fail on the test layout before fill and pass after it
set -u
cd "$(dirname "$0")/../.."

PYTHON=${PYTHON_EXE:?PYTHON_EXE must name the Python that has the klayout module}
DRC=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
BUILD=${FILL_BUILD:-build/fill/test}
status=0

fault() {
  echo "FILL TEST FAIL: $1"
  status=1
}

# drc NAME GDS ARGUMENTS...: the kit's runner on two threads, one folder a run
drc() {
  local name=$1 gds=$2
  shift 2
  rm -rf "$BUILD/$name"
  "$PYTHON" "$DRC" --path="$gds" --topcell=fill_case --mp=1 --density_thr=2 --run_dir="$BUILD/$name" "$@" \
    > "$BUILD/$name.log" 2>&1
}

mkdir -p "$BUILD"
rm -f "$BUILD"/*.gds
if ! "$PYTHON" tests/fill/make_case.py "$BUILD/case.gds"; then
  echo "FILL TEST FAIL: the test layout could not be made"
  exit 1
fi

# Before fill: every layer is under its global minimum
drc before "$BUILD/case.gds" --density_only
result=$?
if [ $result -eq 0 ]; then
  fault "the density deck passed the layout before fill"
else
  for rule in AFil.g GFil.g M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c; do
    grep "Violated rules are" "$BUILD/before.log" | grep -q "'$rule'" || fault "$rule was not broken before fill"
  done
fi

# A top cell that the layout does not have
if "$PYTHON" scripts/fill.py "$BUILD/case.gds" no_such_cell "$BUILD/wrong.gds" > "$BUILD/wrong.log" 2>&1; then
  fault "fill.py accepted a missing top cell"
fi

# Fill
if ! "$PYTHON" scripts/fill.py "$BUILD/case.gds" fill_case "$BUILD/filled.gds" > "$BUILD/fill.log" 2>&1; then
  cat "$BUILD/fill.log"
  echo "FILL TEST FAIL: fill.py stopped"
  exit 1
fi
cat "$BUILD/fill.log"
"$PYTHON" tests/fill/check_case.py "$BUILD/case.gds" "$BUILD/filled.gds" fill_case || status=1

# Fill within a box, as a partition is filled within its core: no metal fill outside the box at its
# space, and the check finds the whole die's fill outside the same box
WITHIN=20,20,280,280
if ! "$PYTHON" scripts/fill.py "$BUILD/case.gds" fill_case "$BUILD/within.gds" --within "$WITHIN" > "$BUILD/within.log" 2>&1; then
  cat "$BUILD/within.log"
  fault "fill.py --within stopped"
else
  grep "^fill: metal fill within" "$BUILD/within.log"
  "$PYTHON" tests/fill/check_case.py "$BUILD/case.gds" "$BUILD/within.gds" fill_case "$WITHIN" || status=1
fi
if "$PYTHON" tests/fill/check_case.py "$BUILD/case.gds" "$BUILD/filled.gds" fill_case "$WITHIN" > "$BUILD/outside.log" 2>&1; then
  fault "the box check passed the whole die's fill"
else
  grep -q "fill outside $WITHIN" "$BUILD/outside.log" || fault "the box check failed for another reason ($(head -n 1 "$BUILD/outside.log"))"
fi
if "$PYTHON" scripts/fill.py "$BUILD/case.gds" fill_case "$BUILD/wrong.gds" --within 20,20,320,280 > "$BUILD/wrong.log" 2>&1; then
  fault "fill.py accepted a box beyond the die"
fi

# After fill: density and the fill rules of the main deck
drc after "$BUILD/filled.gds" --density_only || fault "the density deck failed after fill ($(grep -o "Violated rules are.*" "$BUILD/after.log"))"
grep -E "Density % =" "$BUILD/after.log" | sed 's/.*: //'
drc rules "$BUILD/filled.gds" --table=activfiller --table=gatpolyfiller --table=metalnfiller \
  --table=topmetal1filler --table=topmetal2filler --table=offgrid --table=angle \
  || fault "the fill rules failed after fill ($(grep -o "Violated rules are.*" "$BUILD/rules.log"))"

if [ $status -eq 0 ]; then
  echo "FILL TEST PASS: density failed before fill and passed after, with no fill rule broken"
fi
exit $status
