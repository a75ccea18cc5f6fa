#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence_job.sh : eqcheck job for a layout netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

folder=$1
top=$2
libraries=$3

quoted=""
for library in $libraries; do
    quoted="$quoted${quoted:+, }'$library'"
done

# Four clocks, so glitches and crossings are left to sign-off's own checks.
# Scan shift is tested by simulation; here scan_en is held low. Both designs
# start from all three resets; registers without one (FIFO storage) take any
# value after it, the same in both. The RTL leaves x on reads past the end of
# some arrays (the reference's findings name them), which any value matches.
cat <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_dmp', 'clk_dec', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_dmp_n: 0, rst_dec_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
threads: 8
budget_wall_s: 1500
report_json: 'report.json'
EOF
