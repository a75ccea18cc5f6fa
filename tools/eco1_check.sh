#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco1_check.sh : eqcheck of the ECO 1 netlist against the patched one
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -ne 5 ] || [ -z "${EQUIV_LIBS:-}" ]; then
    echo "usage: EQUIV_LIBS=.. $0 paired|settled FOLDER TOP GOLDEN NETLIST" >&2
    exit 2
fi

registers=$1
shift
folder=$1
top=$2
tools=$(cd "$(dirname "$0")" && pwd)
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")
cp "$3" "$work/in/golden.v" || exit 2
cp "$4" "$work/in/netlist.v" || exit 2
python3 "$tools/equivalence_netlist.py" "$work/in/golden.v" || exit 2
python3 "$tools/equivalence_netlist.py" "$work/in/netlist.v" || exit 2

# Register by register, every difference is reported, for the next round of
# the change. Synthesis of the patched RTL drops a register that the
# released netlist holds at a constant, so the proof itself matches
# registers in settled mode.
"$tools/equivalence_job.sh" layout "$top" "$EQUIV_LIBS" > "$work/job.yaml" || exit 2
grep -q "^registers: paired$" "$work/job.yaml" || { echo "eco1_check: no register mode in the job" >&2; exit 2; }
case $registers in
paired)  echo "max_reported_differences: 10000" >> "$work/job.yaml" ;;
settled) sed -i 's/^registers: paired$/mode: settled/' "$work/job.yaml" ;;
*)       echo "eco1_check: unknown register mode $registers" >&2; exit 2 ;;
esac

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
grep -E "Verdict|diagnosis" "$work/check.log" | tail -12 | sed "s/^\(\[[^]]*\] \)*//"
echo "eco1 check: exit $status after $(( $(date +%s) - start )) s"
exit $status
