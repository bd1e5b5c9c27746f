#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs its cases
#
#   tb/run.sh [TEST...]          all cases by default
#   RTL_DIR=DIR tb/run.sh        the design's files taken from DIR instead of rtl/
#   BENCH_BUILD=DIR tb/run.sh    another build folder
#   CASES=DIR tb/run.sh          case files from DIR instead of tests/cases/bench
#   DESIGN=FILE tb/run.sh        another design's JSON (default design.json)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl_dir=${RTL_DIR:-$root/rtl}
design=${DESIGN:-$root/design.json}
period_ns=7.692
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload regport backpressure framing blanked clutter60 noise commit_sweep sweep_ends resets corners x_saturation)
fi

# Known misses: cases that fail on the current RTL. They run with the rest when
# no case is named and are reported as MISS, without failing the script.
misses=()
if [ $# -eq 0 ]; then
  tests+=("${misses[@]}")
fi

# design files in the order of design.json, and the kit's models of the cells that the RTL instantiates
mapfile -t files < <(python3 - "$design" "$rtl_dir" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)) if name.startswith("rtl/") else name)
EOF
)

# the bench's defines name the design under test and its lane count
mapfile -t defines < <(python3 - "$design" <<'EOF'
import json, sys
for name, value in json.load(open(sys.argv[1]))["bench"]["defines"].items():
    print(f"-D{name}={value}")
EOF
)
if [ -n "${EXTRA_FILES:-}" ]; then
  read -r -a extra <<< "$EXTRA_FILES"
  files=("${extra[@]}")
fi

# The kit's clock-gate model takes its clock through timing checks, which Verilator
# leaves undriven, so the run uses a plain latch-and-gate model of the cell.
mkdir -p "$build"
cat > "$build/clock_gate_cell.sv" <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$build/clock_gate_cell.sv"
)
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 --assert -DFUNCTIONAL \
    --output-groups 2 --output-split-cfuncs 1000 \
    -O1 -y "$rtl_dir" --top-module jarvis_glrt_tb --Mdir "$build/obj" -o bench \
    -CFLAGS -O1 "${defines[@]}" "${models[@]}" "${files[@]}" "$root/tb/jarvis_glrt_tb.sv" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  exit 1
fi
echo "build: $(echo "$(date +%s.%N) - $start" | bc) s"

passed=0
failed=0
missed=0
total=0
cd "$root"
for test in "${tests[@]}"; do
  log=$build/$test.log
  begin=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "+test=$test" ${CASES:+"+cases=$CASES"} "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  figure=$(grep -E "^FIGURE" "$log" || true)
  listed=0
  for miss in "${misses[@]}"; do
    [ "$miss" = "$test" ] && listed=1
  done
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-14s PASS  %6.2f s  %s\n' "$test" "$seconds" "$figure"
    if [ "$listed" -eq 1 ]; then
      echo "$test passes now: take it off the known misses"
    fi
  elif [ "$listed" -eq 1 ]; then
    missed=$((missed + 1))
    printf '%-14s MISS  %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict, see $log}"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict, see $log}"
  fi
done
printf 'runs together: %.2f s\n' "$total"
echo "known misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
