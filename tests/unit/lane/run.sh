#!/usr/bin/env bash
# Lane unit tests: the model checks, recip16 over every mantissa, the boundary registers, glrt_lane against the model's vectors and the chain from E to k
#
#   tests/unit/lane/run.sh                  everything
#   RTL_DIR=DIR tests/unit/lane/run.sh      the lane's RTL taken from DIR instead of rtl/
#   CASES=FILE tests/unit/lane/run.sh       another vector file in place of loads.txt
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane
rtl_dir=${RTL_DIR:-$root/rtl}
build=${LANE_BUILD:-$root/build/lane}
cases=${CASES:-$root/tests/cases/lane/loads.txt}
steady_cases=$root/tests/cases/lane/steady_clutter.txt
saturation_cases=$root/tests/cases/lane/x_saturation.txt
chain_cases=$root/tests/cases/lane/chain_limit.txt
mkdir -p "$build"

lane_files=(
  "$root/rtl/glrt_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$here/sg13g2_slgcp_1.sv"
  "$rtl_dir/mul_pipe.sv"
  "$rtl_dir/recip16.sv"
  "$rtl_dir/lane_levinson.sv"
  "$rtl_dir/lane_dft.sv"
  "$rtl_dir/lane_compare.sv"
  "$rtl_dir/lane_whiten.sv"
  "$rtl_dir/glrt_lane.sv"
)
failed=0

# model against its double-precision twin
echo "== model"
python3 "$here/model_test.py" || failed=1

# window under the floor: no hits and x_power 0, also with a target in the CUT
echo "== floor blank"
python3 "$here/floor_blank.py" || failed=1


# reciprocal: exhaustive check of the model, then the RTL against the model's table
echo "== reciprocal"
python3 "$root/model/recip.py" --check || failed=1
python3 - "$build/recip.hex" "$root/model" <<'PY'
import sys
sys.path.insert(0, sys.argv[2])
import recip
with open(sys.argv[1], "w") as handle:
    for mantissa in range(1 << 15, 1 << 16):
        handle.write("%05x\n" % recip.recip(mantissa))
PY
rm -rf "$build/recip_obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top recip_tb -Mdir "$build/recip_obj" \
  "$rtl_dir/recip16.sv" "$here/recip_tb.sv" > "$build/recip_build.log" 2>&1 || { tail -20 "$build/recip_build.log"; exit 1; }
"$build/recip_obj/Vrecip_tb" +table="$build/recip.hex" | grep -v "^- " || failed=1

# boundary registers: one flop behind every load input, flops on the outputs, res_ready into one register;
# the check must first reject its bad case with every expected failure
echo "== boundary registers"
boundary_case=$root/tests/cases/lane_boundary
if python3 "$root/scripts/check_lane_boundary.py" "$boundary_case/bad_lane.sv" > "$build/boundary_bad.txt"; then
  echo "check_lane_boundary passed its bad case"
  failed=1
fi
while IFS= read -r line; do
  grep -qF -- "$line" "$build/boundary_bad.txt" || { echo "check_lane_boundary missed: $line"; failed=1; }
done < "$boundary_case/expected_failures.txt"
python3 "$root/scripts/check_lane_boundary.py" "${lane_files[@]}" || failed=1

# lane against the model's vectors: with the result always taken, with stalls, and with stalls and gaps in the load
echo "== lane"
rm -rf "$build/lane_obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top lane_tb -Mdir "$build/lane_obj" \
  "${lane_files[@]}" "$here/chain_monitor.sv" "$here/lane_tb.sv" > "$build/lane_build.log" 2>&1 || { tail -20 "$build/lane_build.log"; exit 1; }
"$build/lane_obj/Vlane_tb" +cases="$cases" | grep -v "^- " || failed=1
"$build/lane_obj/Vlane_tb" +cases="$cases" +stall=30 | grep -v "^- " || failed=1
"$build/lane_obj/Vlane_tb" +cases="$cases" +stall=30 +gap=30 | grep -v "^- " || failed=1
"$build/lane_obj/Vlane_tb" +cases="$steady_cases" | grep -v "^- " || failed=1

# X held at its 48-bit limit, where 1 + X needs a normalizer shift of 32
echo "== X saturation"
"$build/lane_obj/Vlane_tb" +cases="$saturation_cases" | grep -v "^- " || failed=1

# one CUT whose order 4 reaches the k limit: the chain from E to k in every order, at most 12 cycles
echo "== chain at the k limit"
"$build/lane_obj/Vlane_tb" +cases="$chain_cases" +chain_limit +chain_report | grep -v "^- " || failed=1

if [ "$failed" -ne 0 ]; then
  echo "lane unit tests FAILED"
  exit 1
fi
echo "lane unit tests passed"
