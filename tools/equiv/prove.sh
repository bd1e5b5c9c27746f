#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck in two jobs
#   tools/equiv/prove.sh RUN_DIR REF_DIR SYNTH_NETLIST STAGES LAYOUT_NETLIST [CELL REPLACEMENT PREFIX]
# The optional three words plant a fault in the copy of the layout netlist.
set -uo pipefail
run_dir=$1 ref_dir=$2 synth=$3 stages=$4 layout=$5
shift 5
fault=("$@")
tools=$(cd "$(dirname "$0")" && pwd)
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-900}
top=${EQUIV_TOP:-jarvis_glrt}
clocks=${EQUIV_CLOCKS:-"'clk', 'reg_clk'"}
constants=${EQUIV_CONSTANTS:-"{scan_en: 0, test_mode: 0}"}

# Hardened blocks inside, by their timing views, and block pins that the
# layout drives and the RTL ties off (EQUIV_TIE="CELL PIN ...")
box_libs=""
for view in ${EQUIV_BOX_LIBS:-}; do
  box_libs="$box_libs, '$(readlink -f "$view")'"
done
ties=()
set -- ${EQUIV_TIE:-}
while [ $# -ge 2 ]; do
  ties+=(--tie "$1" "$2")
  shift 2
done

command -v eqcheck >/dev/null || { echo "equiv: eqcheck is not installed"; exit 5; }
for input in "$ref_dir/ref.v" "$ref_dir/ref.v.boxes" "$synth" "$stages/hints.lec" "$layout"; do
  [ -f "$input" ] || { echo "equiv: $input is missing"; exit 5; }
done

# Fresh run folder. eqcheck refuses paths through symbolic links and inputs in
# its working folder, so it runs in the real path with its inputs in in/.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(readlink -f "$run_dir")
cp "$ref_dir/ref.v" "$ref_dir/ref.v.boxes" "$run_dir/in/"
cp -r "$stages" "$run_dir/in/stages"

# Netlists without the scan outputs, which the RTL ties off and layout drives
python3 "$tools/netlist_copy.py" "$synth" "$run_dir/in/synth.v" --remove-port scan_out "${ties[@]}" || exit 5
copy=(python3 "$tools/netlist_copy.py" "$layout" "$run_dir/in/layout.v" --remove-port scan_out "${ties[@]}")
if [ ${#fault[@]} -eq 3 ]; then
  copy+=(--fault "${fault[@]}")
fi
"${copy[@]}" || exit 5
sha256sum "$ref_dir/ref.v" "$synth" "$layout" > "$run_dir/inputs.sha256"

# A planted fault lies in the layout copy, which only synth_layout reads. The
# rtl_synth job would repeat the one of make equiv, so it is left out then.
jobs=(rtl_synth synth_layout)
if [ ${#fault[@]} -eq 3 ]; then
  jobs=(synth_layout)
fi

cd "$run_dir"
for job in "${jobs[@]}"; do
  sed -e "s|@KIT@|$PDK_ROOT/ihp-sg13g2/libs.ref|g" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|" -e "s|@CONSTANTS@|$constants|" -e "s|@BOX_LIBS@|$box_libs|" \
    "$tools/$job.yaml" > "$job.yaml"

  # The checker keeps its own budget. The time-out behind it only catches a hang.
  start=$SECONDS
  timeout $((wall + 300)) eqcheck --config "$job.yaml" > "$job.out" 2>&1
  status=$?
  echo "equiv: $job exit $status after $((SECONDS - start)) s"
  grep -h "Verdict" "$job.out" | tail -1
  [ $status -eq 0 ] || exit $status
done
echo "equiv: $layout equals the RTL"
