#!/bin/sh
# Builds the top-level testbench with Verilator and runs every test, or the ones named
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=8.695
# A run named test@seed starts from a random state: every flop, memory and bench variable
# without an initial value takes a value drawn from the seed
tests=${*:-"workload mixed review_credits review_disable review_remap settings_isolation
  disable_drop late_beat reset_core reset_apb reset_min reset_xfer
  reset_core@1 reset_core@2 reset_core@3 reset_apb@1 reset_apb@2 reset_apb@3
  reset_min@1 reset_min@2 reset_min@3 reset_xfer@1 reset_xfer@2 reset_xfer@3"}

cd "$root" || exit 1
mkdir -p "$build"

rtl=$(ls rtl/*.sv | grep -v -e rtl/snowbell_pkg.sv -e rtl/rrc_taps_pkg.sv)
verilator --binary --timing -j 2 -Wno-fatal --top-module snowbell_tb \
  -Mdir "$build/obj" -o snowbell_tb +define+FUNCTIONAL \
  rtl/snowbell_pkg.sv rtl/rrc_taps_pkg.sv $rtl \
  tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_dllrq_1.v \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/snowbell_tb_pkg.sv tb/apb_master.sv tb/stream_sender.sv tb/egress_checker.sv tb/snowbell_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/snowbell_tb" ]; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  start=$(date +%s.%N)
  random=""
  case $test in
    *@*) random="+verilator+rand+reset+2 +verilator+seed+${test#*@}" ;;
  esac
  "$build/obj/snowbell_tb" +test="${test%@*}" +period_ns=$period $random > "$build/$test.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1)
  last=$(grep -v '^- ' "$build/$test.log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$build/$test.log"; then
    failed=$((failed + 1))
    verdict="BENCH FAIL"
  fi
  printf '%-20s %-11s %6.2f s\n' "$test" "$verdict" "$seconds"
done
printf 'total %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
