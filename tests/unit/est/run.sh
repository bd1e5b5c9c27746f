#!/usr/bin/env bash
# Front-end unit test: builds the testbench at LANES 4 and 5 and runs every case
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${EST_BUILD:-$repo/build/est}
rtl=${EST_RTL:-$repo/rtl}
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=$repo/tests/cases/est

for file in "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing SRAM model $file"
    exit 1
  fi
done

sources=(
  "$rtl/glrt_pkg.sv"
  "$rtl/clock_gate.sv"
  "$rtl/ct_sram.sv"
  "$rtl/read_chain.sv"
  "$rtl/corner_turn_store.sv"
  "$rtl/tile_writer.sv"
  "$rtl/est_cmul.sv"
  "$rtl/est_mac.sv"
  "$rtl/est_sequencer.sv"
  "$rtl/est_lag0.sv"
  "$rtl/est_lagk.sv"
  "$rtl/est_normalizer.sv"
  "$rtl/est_output.sv"
  "$rtl/lag_estimator.sv"
  "$rtl/glrt_front.sv"
  "$repo/tests/unit/est/sg13g2_slgcp_1.v"
  "$repo/tests/unit/est/glrt_front_tb.sv"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# The committed cases must be what the model gives today
mkdir -p "$build"
rm -rf "$build/cases"
python3 "$repo/model/gen_est_cases.py" --out "$build/cases" > /dev/null
if ! diff -rq "$build/cases" "$cases" > /dev/null; then
  echo "FAIL tests/cases/est differs from the model's output; rerun model/gen_est_cases.py"
  exit 1
fi

# normalized lags against their exact values
python3 "$repo/tests/unit/est/lag_error.py" || exit 1

passed=0
failed=0
for lanes in 4 5; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  # The SRAM model needs FUNCTIONAL, which drops its timing checks
  verilator --binary --timing --assert -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -GLANES=$lanes --top-module glrt_front_tb \
    --Mdir "$out/obj" -o glrt_front_tb "${sources[@]}" > "$out/build.log" 2>&1 || {
      echo "FAIL build at LANES $lanes, see $out/build.log"
      exit 1
    }
  for case in "$cases"/*/; do
    name=$(basename "$case")
    for pressure in 0 1; do
      log=$out/$name.bp$pressure.log
      if "$out/obj/glrt_front_tb" +case="$case" +backpressure=$pressure > "$log" 2>&1 \
         && grep -q "^PASS" "$log"; then
        passed=$((passed + 1))
        echo "LANES $lanes $name backpressure $pressure: $(grep '^PASS' "$log")"
        grep "^FIGURE" "$log" | sed "s/^/  /" || true
      else
        failed=$((failed + 1))
        echo "LANES $lanes $name backpressure $pressure: FAIL"
        grep -m 5 "FAIL\|Assertion\|%Error" "$log" | sed "s/^/  /" || true
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
