#!/usr/bin/env bash
# Runs every bench case at commit REV and in the working tree, then prints the
# diff of the two runs' output, case by case, with each tree's root path
# replaced by ROOT
#
#   scripts/bench_diff.sh REV [DESIGN]
set -euo pipefail

rev=$1
design=${2:-design.json}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/bench_diff.XXXXXX")
trap 'rm -rf "$work"' EXIT

# the older tree, from git
mkdir -p "$work/before"
git -C "$root" archive "$rev" | tar -x -C "$work/before"
BENCH_BUILD="$work/before/build/bench" "$work/before/tb/run.sh" > "$work/before.txt" 2>&1 \
  || { cat "$work/before.txt"; echo "bench_diff: the bench fails at $rev"; exit 1; }

# the working tree
DESIGN="$root/$design" BENCH_BUILD="$work/after" "$root/tb/run.sh" > "$work/after.txt" 2>&1 \
  || { cat "$work/after.txt"; echo "bench_diff: the bench fails in the working tree"; exit 1; }

# every case's output, build logs aside
for log in "$work"/before/build/bench/*.log; do
  name=$(basename "$log")
  [ "$name" = build.log ] && continue
  [ -f "$work/after/$name" ] || { echo "bench_diff: no $name in the working tree's run"; exit 1; }
  echo "=== ${name%.log}"
  diff <(sed "s|$work/before|ROOT|g" "$log") <(sed "s|$root|ROOT|g" "$work/after/$name") || true
done
echo "bench_diff: $(ls "$work"/before/build/bench/*.log | grep -vc build.log) cases compared"
exit 0
