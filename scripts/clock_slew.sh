#!/bin/bash
# Clock-net slew of a level in modes func and shift at the slow, typical and
# fast corners, each in a session of its own (scripts/clock_slew.tcl), on the
# database and parasitics of one sign-off run.
#   clock_slew.sh NAME RUN_DIR LOG_DIR
# Environment: SLEW_SDC, SLEW_GRADE, GRADE_DIR, SLEW_LIBERTY_slow,
# SLEW_LIBERTY_typical, SLEW_LIBERTY_fast, and SLEW_THREADS (default 2).
# Exit 0: every pin within the limit; 1: a measured miss and nothing else
# wrong; 2: a session that gave no figure.
set -u
if [ $# -ne 3 ]; then
  echo "clock_slew: FAIL, usage: clock_slew.sh NAME RUN_DIR LOG_DIR"
  exit 2
fi
name=$1 run=$2 logs=$3
declare -A corner=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
mkdir -p "$logs" || { echo "clock_slew: FAIL, cannot make $logs"; exit 2; }

pids=()
cases=()
for role in slow typical fast; do
  liberty_var=SLEW_LIBERTY_$role
  for mode in func shift; do
    log=$logs/clock_slew_${name}_${mode}_${role}.log
    SLEW_DB=$run/layout/final.odb SLEW_SPEF=$run/parasitics/${corner[$role]}.spef \
      SLEW_LIBERTY="${!liberty_var:-}" SLEW_MODE=$mode SLEW_ROLE=$role \
      openroad -no_splash -threads "${SLEW_THREADS:-2}" -exit "$(dirname "$0")/clock_slew.tcl" > "$log" 2>&1 &
    pids+=($!)
    cases+=("$mode $role $log")
  done
done

status=0
for i in "${!pids[@]}"; do
  wait "${pids[$i]}"
  rc=$?
  read -r mode role log <<< "${cases[$i]}"
  grep '^clock_slew:' "$log"
  # A miss is exit 1 with the script's own count of misses; anything else is no figure
  if [ $rc -eq 1 ] && grep -Eq "^clock_slew: $mode $role: .* [1-9][0-9]* over$" "$log"; then
    [ $status -lt 1 ] && status=1
  elif [ $rc -ne 0 ]; then
    echo "clock_slew: FAIL, $mode $role gave no figure (exit $rc), see $log"
    tail -3 "$log"
    status=2
  elif ! grep -Eq "^clock_slew: $mode $role: .* 0 over$" "$log"; then
    echo "clock_slew: FAIL, $mode $role ended without its figure, see $log"
    status=2
  fi
done
case $status in
  0) echo "clock_slew: $name PASS, every clock pin within the limit in both modes at every corner" ;;
  1) echo "clock_slew: $name FAIL, clock pins over the limit" ;;
esac
exit $status
