#!/bin/sh
# One window of the kit's DRC, main and extra rules, flat, on one thread
# usage: kit_drc_window.sh WINDOW_GDS RUN_DIR
set -u
gds=$(realpath "$1")
run=$2
driver=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
rm -rf "$run"
mkdir -p "$run"
cd "$run" || exit 2
/usr/bin/time -v -o time.log "${PYTHON_EXE:-python3}" "$driver" --path="$gds" --run_dir=. \
  --mp=1 --density_thr=1 --no_density --run_mode=flat > run.log 2>&1
status=$?
echo "driver exit $status" >> time.log
# The driver exits 1 on markers; anything else is a failed run
[ $status -le 1 ]
