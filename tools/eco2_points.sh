#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco2_points.sh : eqcheck list of next states that ECO 2 changes
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -ne 5 ] || [ -z "${EQUIV_LIBS:-}" ]; then
    echo "usage: EQUIV_LIBS=.. $0 FOLDER TOP RELEASED.v PATCHED.v POINTS.txt" >&2
    exit 2
fi

folder=$1
top=$2
points=$5
tools=$(cd "$(dirname "$0")" && pwd)
scripts=$(cd "$tools/../scripts" && pwd)
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")
python3 "$scripts/eco2_pair.py" "$3" "$4" "$work/in/golden.v" "$work/in/netlist.v" || exit 2

# Registers paired by name, one sweep that lists every compare point that
# differs; random runs alone missed next states that change in rare states
"$tools/equivalence_job.sh" layout "$top" "$EQUIV_LIBS" > "$work/job.yaml" || exit 2
printf "search: points\n" >> "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
grep -E "Verdict" "$work/check.log" | tail -2 | sed "s/^\(\[[^]]*\] \)*//"
echo "eco2 points: exit $status after $(( $(date +%s) - start )) s"

# Exit 0 is no difference; exit 2 with points left is the list; anything
# else gives no list, and the change cannot be derived
python3 - "$work/report.json" "$points" "$status" <<'PYTHON' || exit 1
import json
import sys

report_path, points_path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
report = json.load(open(report_path))
listed = []
for reason in report.get("reasons") or []:
    if reason.get("code") == "points-left":
        if reason.get("objects_count") != len(reason.get("objects", [])):
            sys.exit("eco2 points: the list of differing points is cut short")
        listed = [entry.split(" ", 1)[1] for entry in reason["objects"] if entry.startswith("differs ")]
        if len(listed) != len(reason["objects"]):
            sys.exit("eco2 points: some points are left open, not found to differ")
if status == 0:
    listed = []
elif not listed:
    sys.exit(f"eco2 points: no list of differing points (exit {status})")
open(points_path, "w").write("".join(f"{point}\n" for point in listed))
print(f"eco2 points: {len(listed)} compare points differ")
PYTHON
