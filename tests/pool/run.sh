#!/bin/sh
# Builds and runs the bank pool round-trip test; exits non-zero on failure.
# POOL_RTL and POOL_BUILD replace rtl/bank_pool.sv and the build folder (used by selftest.sh).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POOL_BUILD:-$root/build/bench/pool}
pool=${POOL_RTL:-rtl/bank_pool.sv}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root" || exit 1
mkdir -p "$build"
rm -f "$build/obj/pool_tb"
verilator --binary --timing -j 2 -Wno-fatal --top-module pool_tb \
  -Mdir "$build/obj" -o pool_tb +define+FUNCTIONAL \
  rtl/snowbell_pkg.sv rtl/clock_gate.sv rtl/pool_bank.sv "$pool" \
  tests/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/pool/pool_tb.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/pool_tb" ]; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "POOL FAIL: build failed, see $build/build.log"
  exit 1
fi

"$build/obj/pool_tb" > "$build/pool.log" 2>&1
grep -E '^FAIL' "$build/pool.log" | head -20
summary=$(grep -E '^POOL (PASS|FAIL)' "$build/pool.log" | tail -1)
if [ -z "$summary" ]; then
  echo "POOL FAIL: no verdict, see $build/pool.log"
  exit 1
fi
echo "$summary"
case "$summary" in
  "POOL PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
