#!/usr/bin/env bash
# Scan shift flush of the stitched netlist with poppy (--bad: on broken copies),
# with a hardened block's netlist beside it when SCAN_LANE_NETLIST is given
set -Eeuo pipefail

# Status 1 is kept for a flush that ran and failed, which signoff/pending may
# list. Every other stop, a failed command included, ends with 2.
fail() {
  echo "scan shift: $*"
  exit 2
}
trap 'fail "line $LINENO: a command failed"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
results=${LAYOUT_RESULTS:-$root/build/flow/results/ihp-sg13g2/jarvis_glrt/base}
threads=${SCAN_THREADS:-4}
time_limit=${SCAN_TIME_LIMIT:-900}
mode=${1:-good}
top=${SCAN_TOP:-jarvis_glrt}
lane_netlist=${SCAN_LANE_NETLIST:-}
# Chains broken in the bad copies: one of the top's own, and one through the lanes
top_chain=${SCAN_TOP_CHAIN:-7}
lane_chain=${SCAN_LANE_CHAIN:-1}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

case $mode in
  good | --bad) ;;
  *) fail "unknown option $mode" ;;
esac
command -v poppy > /dev/null || fail "poppy not found"
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "$model not found"
done
mkdir -p "$build"

# Netlist: the given one, or the newest of the layout's databases and final
# netlist. A database is written out as Verilog by laypnr.
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "$SCAN_NETLIST not found"
  source_file=$SCAN_NETLIST
else
  source_file=$(ls -t "$results"/6_final.v "$results"/5_route.odb "$results"/4_cts.odb \
    "$results"/3_6_place_repair_timing.odb 2> /dev/null | head -1 || true)
  [ -n "$source_file" ] || fail "no stitched netlist or database in $results"
fi
netlist=$source_file
if [[ $source_file == *.odb ]]; then
  command -v laypnr > /dev/null || fail "laypnr not found"
  netlist=$build/jarvis_glrt.v
  SCAN_ODB=$source_file SCAN_NETLIST=$netlist laypnr -exit "$root/tests/scan/write_netlist.tcl" \
    > "$build/write_netlist.log" 2>&1 || { tail -5 "$build/write_netlist.log"; fail "netlist not written"; }
fi
echo "netlist from $source_file ($(date -u -r "$source_file" '+%Y-%m-%d %H:%M UTC'))"
if [ -n "$lane_netlist" ]; then
  [ -f "$lane_netlist" ] || fail "$lane_netlist not found"
  echo "lane netlist from $lane_netlist ($(date -u -r "$lane_netlist" '+%Y-%m-%d %H:%M UTC'))"
fi

# Chains traced from scan_in to scan_out: TOP LANE DIR
trace() {
  mkdir -p "$3"
  python3 "$root/tests/scan/trace_chains.py" "$1" ${2:+"$2"} --top "$top" --models "${models[@]}" \
    --json "$3/chains.json" --include "$3/chains.svh" > "$3/trace.log" 2>&1
}

# Flush of the top's and the lane's netlists with the chain lengths in
# DIR/chains.svh; leaves DIR/flush.log, and returns poppy's exit code (124 on
# the time limit)
flush() {
  local netlist=$1 lane=$2 dir=$3 status=0 start
  {
    echo "+define+FUNCTIONAL"
    echo "+define+SCAN_TOP=$top"
    echo "+incdir+$dir"
    printf '%s\n' "${models[@]}"
    echo "$netlist"
    [ -z "$lane" ] || echo "$lane"
    echo "$root/tests/scan/scan_shift_tb.sv"
  } > "$dir/files.f"
  start=$(date +%s.%N)
  timeout "$time_limit" poppy sim -f "$dir/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" > "$dir/flush.log" 2>&1 || status=$?
  printf 'flush of %s: %.1f s, poppy exit %d\n' "$(basename "$netlist")" \
    "$(echo "$(date +%s.%N) - $start" | bc)" "$status"
  return "$status"
}

# Chains with mismatches in a flush log
failed_chains() {
  awk '/^chain [0-9]+: length/ { sub(":", "", $2); if ($(NF - 1) != 0) printf "%s ", $2 }' "$1"
}

# The trace of the real netlist is reused while the netlist and the trace
# script are unchanged, so that --bad after the flush does not trace it again
start=$(date +%s.%N)
good=$build/good
mkdir -p "$good"
netlist_hash=$(cat "$netlist" $lane_netlist "$root/tests/scan/trace_chains.py" | sha256sum | cut -d' ' -f1)
if [ -f "$good/chains.json" ] && [ "$(cat "$good/netlist.sha256" 2> /dev/null)" = "$netlist_hash" ]; then
  echo "trace of $(basename "$netlist") reused from $good"
else
  rm -f "$good/netlist.sha256"
  if ! trace "$netlist" "$lane_netlist" "$good"; then
    cat "$good/trace.log"
    fail "the chains do not trace from scan_in to scan_out"
  fi
  echo "$netlist_hash" > "$good/netlist.sha256"
fi
cat "$good/trace.log"

if [ "$mode" = good ]; then
  status=0
  flush "$netlist" "$lane_netlist" "$good" || status=$?
  grep -E "^chain [0-9]+: length|^chain [0-9]+ cycle" "$good/flush.log" | head -40 || true
  verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$good/flush.log" | tail -1 || true)
  printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
  [ "$status" -eq 124 ] && fail "the flush ran out of its $time_limit s"
  if [ "$status" -eq 0 ] && [[ "$verdict" == "SCAN SHIFT FAIL"* ]]; then
    echo "$verdict"
    exit 1
  fi
  if [ "$status" -ne 0 ] || [[ "$verdict" != "SCAN SHIFT PASS"* ]]; then
    fail "${verdict:-no verdict, see $good/flush.log}"
  fi
  echo "$verdict"
  exit 0
fi

# Broken copies, flushed with the real netlist's chain lengths. With a lane,
# the lane's netlist is broken too, which must fail the same chain of every
# lane.
kinds="skip cross"
[ -z "$lane_netlist" ] || kinds="$kinds lane"
for kind in $kinds; do
  bad=$build/bad_$kind
  mkdir -p "$bad"
  bad_top=$netlist
  bad_lane=$lane_netlist
  if [ "$kind" = lane ]; then
    bad_lane=$bad/$(basename "$lane_netlist")
    python3 "$root/tests/cases/scan/break_chain.py" "$lane_netlist" "$good/chains.json" --kind skip --block \
      --chain "$lane_chain" --output "$bad_lane" --record "$bad/case.json"
  else
    bad_top=$bad/$(basename "$netlist")
    python3 "$root/tests/cases/scan/break_chain.py" "$netlist" "$good/chains.json" --kind "$kind" \
      --chain "$top_chain" --output "$bad_top" --record "$bad/case.json"
  fi
  broken=$(python3 -c 'import json, sys; print(" ".join(map(str, json.load(open(sys.argv[1]))["broken"])))' \
    "$bad/case.json")

  if trace "$bad_top" "$bad_lane" "$bad/trace"; then
    fail "$kind: the trace accepts the broken netlist"
  fi
  grep -m 2 "^trace:" "$bad/trace/trace.log" || true

  cp "$good/chains.svh" "$bad/chains.svh"
  status=0
  flush "$bad_top" "$bad_lane" "$bad" || status=$?
  grep -m 4 -E "^chain [0-9]+ cycle" "$bad/flush.log" || true
  verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$bad/flush.log" | tail -1 || true)
  failed=$(failed_chains "$bad/flush.log")
  echo "$verdict"
  [ "$status" -eq 124 ] && fail "$kind: the flush ran out of its $time_limit s"
  if [ "$status" -eq 0 ] || [[ "$verdict" != "SCAN SHIFT FAIL"* ]]; then
    fail "$kind: the flush did not fail on the broken netlist"
  fi
  [ "$failed" = "$broken " ] || fail "$kind: chains $broken were broken, but the flush failed chains '$failed'"
  echo "$kind: the flush fails chains $broken alone, as it must"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
