#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence_job.sh : eqcheck job files for the two proof steps
# ----------------------------------------------------------------------------
set -euo pipefail

kind=$1
top=$2
libraries=$3
budget=${EQUIV_BUDGET_S:-600}
threads=${EQUIV_THREADS:-8}

quoted=""
for library in $libraries; do
    quoted="$quoted${quoted:+, }'$library'"
done

# Common keys
# Four clocks, so glitches and crossings are left to sign-off's own checks.
# Scan is tested by simulation; here the design is held in functional mode.
common() {
    cat <<EOF
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
clock: ['clk_core', 'clk_dmp', 'clk_dec', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
EOF
}

case $kind in

# RTL against the synthesized netlist
# Both designs start from all three resets. Registers without one (FIFO
# storage and pointers, whose clear is a handshake after the reset) take any
# value after it, the same in both. The reference holds x only on array reads
# past the end behind indexes that never get there (a pointer modulo 3, for
# example), so such an x may take any value.
rtl)
    cat <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
EOF
    common
    cat <<EOF
mode: replace
golden_x: dont_care
coarse_cells: true
reset: {rst_core_n: 0, rst_dmp_n: 0, rst_dec_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
EOF
    ;;

# Synthesized netlist against the layout netlist, register by register
layout)
    cat <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/netlist.v']
EOF
    common
    echo "registers: paired"
    ;;

*)
    echo "unknown job kind: $kind" >&2
    exit 2
    ;;
esac
