#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence_check.sh : one equivalence proof step with eqcheck
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -lt 5 ] || [ -z "${EQUIV_LIBS:-}" ]; then
    echo "usage: EQUIV_LIBS=.. $0 rtl FOLDER TOP NETLIST STAGES RTL_FILES.." >&2
    echo "       EQUIV_LIBS=.. $0 layout FOLDER TOP GOLDEN NETLIST" >&2
    exit 2
fi

kind=$1
folder=$2
top=$3
shift 3
tools=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")

# Inputs
case $kind in
rtl)
    netlist=$1
    stages=$2
    shift 2
    cp "$netlist" "$work/in/netlist.v" || exit 2
    cp -r "$stages" "$work/in/stages" || exit 2
    library_options=()
    for library in $EQUIV_LIBS; do
        library_options+=(--lib "$library")
    done
    gatesyn ref --top "$top" "${library_options[@]}" --findings "$work/findings.txt" \
        -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
        || { tail -20 "$work/reference.log"; exit 1; }
    python3 "$tools/equivalence_reference.py" "$work/in/reference.v" || exit 2
    ;;
layout)
    cp "$1" "$work/in/golden.v" || exit 2
    cp "$2" "$work/in/netlist.v" || exit 2
    python3 "$tools/equivalence_netlist.py" "$work/in/golden.v" || exit 2
    python3 "$tools/equivalence_netlist.py" "$work/in/netlist.v" || exit 2
    ;;
*)
    echo "unknown step: $kind" >&2
    exit 2
    ;;
esac

"$tools/equivalence_job.sh" "$kind" "$top" "$EQUIV_LIBS" > "$work/job.yaml" || exit 2

# Proof
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Verdict|diagnosis" "$work/check.log" | tail -12 | sed "s/^\(\[[^]]*\] \)*//"
echo "$kind: exit $status after $seconds s"

# Only exit 0 is a proof; a difference is exit 1, and 2 is no answer. The
# self-test sets EQUIV_EXPECT=difference and passes on exit 1 alone.
if [ "${EQUIV_EXPECT:-equivalent}" = difference ]; then
    [ $status -eq 1 ]
else
    [ $status -eq 0 ]
fi
