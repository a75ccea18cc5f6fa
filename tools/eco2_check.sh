#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco2_check.sh : eqcheck of the edited layout netlist against ECO 2's synthesis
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

# The layout netlist holds a register (u_field_addr_gen.u_map.m_tail[100])
# that release 1.0 keeps at a constant and the later syntheses drop, so the
# proof matches registers by their settled values
"$tools/equivalence_job.sh" layout "$top" "$EQUIV_LIBS" > "$work/job.yaml" || exit 2
grep -q "^registers: paired$" "$work/job.yaml" || { echo "eco2_check: no register mode in the job" >&2; exit 2; }
case $registers in
paired)  echo "max_reported_differences: 10000" >> "$work/job.yaml" ;;
settled) sed -i 's/^registers: paired$/mode: settled/' "$work/job.yaml" ;;
*)       echo "eco2_check: unknown register mode $registers" >&2; exit 2 ;;
esac

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
grep -E "Verdict|diagnosis" "$work/check.log" | tail -12 | sed "s/^\(\[[^]]*\] \)*//"
echo "eco2 check: exit $status after $(( $(date +%s) - start )) s"
exit $status
