#!/usr/bin/env bash
# Good and bad cases for scripts/check_tm2_spacing.py, scripts/check_current_density.py and
# scripts/block_fill_clearance.py
set -u
cd "$(dirname "$0")/../.."

PYTHON=${PYTHON_EXE:?PYTHON_EXE must name the Python that has the klayout module}
BUILD=${CHECKS_BUILD:-build/checks}
CASES=$BUILD/cases
TECH_LEF=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
# The flow's copy of the technology LEF, which also holds the via rules that OpenROAD needs to
# read the generated vias of the test grid
FLOW_TECH_LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
passed=0
failed=0

# expect VERDICT NAME TEXT COMMAND...: the command must print a VERDICT line holding TEXT and
# exit with 0 for PASS and non-zero for FAIL
expect() {
  local verdict=$1 name=$2 text=$3
  shift 3
  local status=0
  "$@" > "$BUILD/$name.log" 2>&1 || status=$?
  if { [ "$verdict" = PASS ] && [ $status -ne 0 ]; } || { [ "$verdict" = FAIL ] && [ $status -eq 0 ]; } \
      || ! grep "^$verdict " "$BUILD/$name.log" | grep -qF -- "$text"; then
    echo "FAIL $name: expected $verdict with '$text', exit status $status"
    sed 's/^/    /' "$BUILD/$name.log"
    failed=$((failed + 1))
  else
    echo "ok   $name: $(grep "^$verdict " "$BUILD/$name.log")"
    passed=$((passed + 1))
  fi
}

mkdir -p "$CASES"
rm -f "$CASES"/*.gds "$CASES"/*.odb
"$PYTHON" tests/checks/make_cases.py "$CASES" || { echo "FAIL cases could not be made"; exit 1; }

# TopMetal2 spacing
SPACING="$PYTHON scripts/check_tm2_spacing.py"
expect FAIL tm2_two_wide_lines "1 TM2.bR violations (2 edge pairs), closest 3.000 um" $SPACING "$CASES/tm2_bad.gds" case
expect FAIL tm2_narrow_beside_wide "1 TM2.bR violations (1 edge pairs), closest 3.000 um" $SPACING "$CASES/tm2_narrow_beside_wide.gds" case
expect PASS tm2_good "0 TM2.bR violations (0 edge pairs), closest 5.000 um" $SPACING "$CASES/tm2_good.gds" case
expect FAIL tm2_no_topmetal2 "has no TopMetal2 shapes" $SPACING "$CASES/tm2_empty.gds" case
expect FAIL tm2_missing_file "cannot read" $SPACING "$CASES/none.gds" case
expect FAIL tm2_wrong_cell "no cell other" $SPACING "$CASES/tm2_good.gds" other

# Current density
DENSITY="$PYTHON scripts/check_current_density.py $TECH_LEF"
expect PASS density_good "0 of 6 elements over the LEF DC limit, worst 62.50% on Metal1" $DENSITY "$CASES/grid.def" "$CASES/ir_good"
expect FAIL density_stripe_over "1 of 6 elements over the LEF DC limit, worst 250.00% on Metal5" $DENSITY "$CASES/grid.def" "$CASES/ir_bad_stripe"
expect FAIL density_via_over "1 of 6 elements over the LEF DC limit, worst 107.14% on TopVia1" $DENSITY "$CASES/grid.def" "$CASES/ir_bad_via"
expect FAIL density_unreadable_line "cannot read" $DENSITY "$CASES/grid.def" "$CASES/ir_bad_line"
expect FAIL density_via_not_found "no TopVia1 via of VDD" $DENSITY "$CASES/grid.def" "$CASES/ir_no_via"
expect PASS density_via_between_nodes "0 of 7 elements over the LEF DC limit" $DENSITY "$CASES/grid.def" "$CASES/ir_off_via"
expect FAIL density_via_far_from_nodes "no TopVia1 via of VDD at (84.0, 46.0)" $DENSITY "$CASES/grid.def" "$CASES/ir_off_via_far"
expect FAIL density_header_only "is empty" $DENSITY "$CASES/grid.def" "$CASES/ir_header_only"
expect FAIL density_no_csv "no NET.current.csv" $DENSITY "$CASES/grid.def" "$CASES"
expect FAIL density_missing_def "is missing" $DENSITY "$CASES/none.def" "$CASES/ir_good"
expect FAIL density_rail_over "1 of 7 elements over the LEF DC limit, worst 113.64% on Metal1" $DENSITY "$CASES/grid.def" "$CASES/ir_rail_over"
expect PASS density_rail_strip "0 of 7 elements over the LEF DC limit, worst 68.18% on Metal1" $DENSITY "$CASES/grid.def" "$CASES/ir_rail_strip"
expect FAIL density_finger_far "1 of 7 elements over the LEF DC limit, worst 125.00% on Metal1" $DENSITY "$CASES/grid.def" "$CASES/ir_finger_far"
expect FAIL density_finger_leaving_rail "1 of 7 elements over the LEF DC limit, worst 125.00% on Metal1" $DENSITY "$CASES/grid.def" "$CASES/ir_finger_leaving_rail"
expect FAIL density_beyond_rail_end "1 of 7 elements over the LEF DC limit, worst 125.00% on Metal1" $DENSITY "$CASES/grid.def" "$CASES/ir_beyond_rail_end"

# The same grid read from a database
if openroad -no_init -exit -threads 2 <(printf 'read_lef %s\nread_def %s\nwrite_db %s\n' \
    "$FLOW_TECH_LEF" "$CASES/grid.def" "$CASES/grid.odb") > "$BUILD/odb.log" 2>&1; then
  expect PASS density_good_odb "0 of 6 elements over the LEF DC limit, worst 62.50% on Metal1" $DENSITY "$CASES/grid.odb" "$CASES/ir_good"
  expect FAIL density_stripe_over_odb "worst 250.00% on Metal5" $DENSITY "$CASES/grid.odb" "$CASES/ir_bad_stripe"
else
  echo "FAIL density_odb: OpenROAD could not write $CASES/grid.odb"
  failed=$((failed + 1))
fi

# Clearance between the top's own metal and a block's fill
CLEARANCE="$PYTHON scripts/block_fill_clearance.py"
expect PASS fill_clear "0 own shapes touch block's fill, 0 pairs closer" $CLEARANCE "$CASES/fill_clear.gds" case block
expect FAIL fill_close "0 own shapes touch block's fill, 4 pairs closer" $CLEARANCE "$CASES/fill_close.gds" case block
expect FAIL fill_over "1 own shapes touch block's fill, 0 pairs closer" $CLEARANCE "$CASES/fill_over.gds" case block
expect FAIL fill_no_block "no cell chan_group" $CLEARANCE "$CASES/fill_clear.gds" case chan_group

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
